// Running merge: keeps the four smallest distances of the pixel's groups so far.
module knn_merge (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0][18:0] smallest,
  input  logic             in_valid,
  input  logic [4:0]       in_first,          // 0 to 3 for the list entries, 4 for the group
  input  logic             in_last,
  output logic [7:0][18:0] candidate,
  output logic [7:0][3:0]  candidate_rank,
  output logic             last_group,
  output logic             first_group
);

  logic [3:0][18:0] list;

  assign first_group = in_valid & in_first[4];
  assign last_group = in_valid & in_last;

  // CANDIDATES

  // Entries 0 to 3 are the list and 4 to 7 the group, each already in ascending order.
  for (genvar entry = 0; entry < 4; entry++) begin : g_candidate
    assign candidate[entry] = list[entry];
    assign candidate[4 + entry] = smallest[entry];
  end

  // LIST VERSUS GROUP COMPARES

  // list_first[i][j] is set when list entry i sorts ahead of group entry j. Ties go to the list.
  logic [3:0][3:0] list_first;

  always_comb
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        list_first[i][j] = list[i] <= smallest[j];

  // RANKS

  // Both inputs are sorted, so list_first[i] rises monotonically with j and the count of
  // entries ahead of a candidate is found where its compare row changes. List entry i has
  // rank i + m when exactly m group entries precede it, and group entry j has rank j + m when
  // exactly m list entries precede it. Counts above 3 give no rank that is kept. The first
  // group ignores the list.
  logic [3:0][3:0] list_ahead_count;    // one-hot count of list entries ahead of group entry j
  logic [3:0][3:0] group_ahead_count;   // one-hot count of group entries ahead of list entry i

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      list_ahead_count[j][0] = ~list_first[0][j];
      for (int m = 1; m < 4; m++)
        list_ahead_count[j][m] = list_first[m - 1][j] & ~list_first[m][j];
    end
    for (int i = 0; i < 4; i++) begin
      group_ahead_count[i][0] = list_first[i][0];
      for (int m = 1; m < 4; m++)
        group_ahead_count[i][m] = ~list_first[i][m - 1] & list_first[i][m];
    end
  end

  always_comb begin
    candidate_rank = '0;
    for (int position = 0; position < 4; position++) begin
      for (int i = 0; i <= position; i++)
        candidate_rank[i][position] = ~in_first[i] & group_ahead_count[i][position - i];
      for (int j = 0; j <= position; j++) begin
        if (j == position)
          candidate_rank[4 + j][position] = in_first[4] | list_ahead_count[j][0];
        else
          candidate_rank[4 + j][position] = ~in_first[4] & list_ahead_count[j][position - j];
      end
    end
  end

  // ONE-HOT SELECT

  logic [3:0][18:0] list_next;
  logic             gclk_list;

  always_comb begin
    list_next = '0;
    for (int position = 0; position < 4; position++)
      for (int entry = 0; entry < 8; entry++)
        list_next[position] = list_next[position] | ({19{candidate_rank[entry][position]}} & candidate[entry]);
  end

  knn_clock_gate u_gate_list (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(gclk_list));

  always_ff @(posedge gclk_list)
    list <= list_next;

endmodule
