// Threshold and score stage: per-segment k and threshold, and the score register.
module knn_threshold (
  input  logic              clk,
  input  logic [2:0]        core_reset,        // 0 and 1 for the halves of the distance, 2 for the rest
  input  logic              scan_en,
  input  logic              core_in_reset,
  input  logic              lookup_load,
  input  logic [1:0][4:0]   lookup_segment,    // one copy per 16 segments
  input  logic [31:0][1:0]  config_k_minus_1,
  input  logic [31:0][18:0] config_threshold,
  input  logic              first_group,
  input  logic              last_group,
  input  logic [7:0][18:0]  candidate,
  input  logic [7:0][3:0]   candidate_rank,
  output logic              score_valid,
  output logic [18:0]       score_dist,
  output logic              score_flag,
  output logic [4:0]        score_seg
);

  // SEGMENT LOOKUP

  // A decoded select and an AND-OR tree, because the segment arrives late from the west edge.
  // The settings are aclk flops. aclk is clk divided by two with aligned edges, so this path
  // is timed as a synchronous one and needs no synchronizer.
  logic [31:0] segment_select;
  logic [1:0]  k_minus_1_next;
  logic [18:0] threshold_next;

  always_comb begin
    k_minus_1_next = '0;
    threshold_next = '0;
    for (int segment = 0; segment < 32; segment++) begin
      segment_select[segment] = lookup_segment[segment / 16] == 5'(segment);
      k_minus_1_next = k_minus_1_next | ({2{segment_select[segment]}} & config_k_minus_1[segment]);
      threshold_next = threshold_next | ({19{segment_select[segment]}} & config_threshold[segment]);
    end
  end

  logic [1:0]  lookup_k_minus_1;
  logic [18:0] lookup_threshold;
  logic [4:0]  lookup_seg;
  logic        gclk_lookup;

  knn_clock_gate u_gate_lookup (.clk(clk), .enable(lookup_load), .test_enable(scan_en), .gated_clk(gclk_lookup));

  always_ff @(posedge gclk_lookup) begin
    lookup_k_minus_1 <= k_minus_1_next;
    lookup_threshold <= threshold_next;
    lookup_seg <= lookup_segment[0];
  end

  // PIXEL SETTINGS

  // Two pixels are in flight, so the settings move here at the first group and stay until
  // the score. k is kept one-hot to save a decode on the score path.
  logic [3:0][1:0]  pixel_k_select;     // one copy per half of the distance, for the fanout limit
  logic [1:0][18:0] pixel_threshold;    // one copy per four candidates, for the fanout limit
  logic [4:0]       pixel_seg;
  logic             gclk_pixel;

  knn_clock_gate u_gate_pixel (.clk(clk), .enable(first_group), .test_enable(scan_en), .gated_clk(gclk_pixel));

  always_ff @(posedge gclk_pixel) begin
    for (int position = 0; position < 4; position++)
      pixel_k_select[position] <= {2{lookup_k_minus_1 == 2'(position)}};
    pixel_threshold <= {2{lookup_threshold}};
    pixel_seg <= lookup_seg;
  end

  // SCORE SELECT

  // Each candidate is compared with the threshold beside the merge compares. The candidates
  // are placed by the merge's own ranks, as the merge places its list, and the k-th place is
  // taken last because k is known early. This keeps the late rank bits off a second select.
  logic [7:0]       above;
  logic [3:0][18:0] placed_dist;
  logic [3:0]       placed_above;
  logic [18:0]      dist_next;
  logic             flag_next;

  always_comb begin
    placed_dist = '0;
    placed_above = '0;
    for (int entry = 0; entry < 8; entry++) begin
      above[entry] = candidate[entry] > pixel_threshold[entry / 4];
      for (int position = 0; position < 4; position++) begin
        placed_dist[position] = placed_dist[position] | ({19{candidate_rank[entry][position]}} & candidate[entry]);
        placed_above[position] = placed_above[position] | (candidate_rank[entry][position] & above[entry]);
      end
    end
    dist_next = '0;
    flag_next = 1'b0;
    for (int position = 0; position < 4; position++) begin
      dist_next[9:0] = dist_next[9:0] | ({10{pixel_k_select[position][0]}} & placed_dist[position][9:0]);
      dist_next[18:10] = dist_next[18:10] | ({9{pixel_k_select[position][1]}} & placed_dist[position][18:10]);
      flag_next = flag_next | (pixel_k_select[position][1] & placed_above[position]);
    end
  end

  // SCORE REGISTER

  // A pixel whose score falls after the first edge that samples the reset is dropped. The
  // indicator is a flop, so the pin's long path to the east edge is cut. A dropped score must
  // not reach the data outputs either, which hold until the next valid score, so the load
  // waits for the same condition as score_valid. The gate also opens on reset, because the
  // synchronous reset needs a clock edge.
  logic score_accept;
  logic gclk_score;

  assign score_accept = ~core_in_reset;

  knn_clock_gate u_gate_score (.clk(clk), .enable(last_group | core_reset[2]), .test_enable(scan_en), .gated_clk(gclk_score));

  always_ff @(posedge gclk_score) begin
    if (core_reset[0])
      score_dist[9:0] <= '0;
    else if (score_accept)
      score_dist[9:0] <= dist_next[9:0];
    if (core_reset[1])
      score_dist[18:10] <= '0;
    else if (score_accept)
      score_dist[18:10] <= dist_next[18:10];
    if (core_reset[2]) begin
      score_flag <= 1'b0;
      score_seg <= '0;
    end else if (score_accept) begin
      score_flag <= flag_next;
      score_seg <= pixel_seg;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset[2])
      score_valid <= 1'b0;
    else
      score_valid <= last_group & score_accept;
  end

endmodule
