// Group sorter: the four smallest distances of one group, in ascending order.
module knn_sorter #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic [LANES-1:0][18:0] distance,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic                   in_last,
  output logic [3:0][18:0]       smallest,
  output logic                   out_valid,
  output logic [4:0]             out_first,     // copies for the merge's ranks
  output logic                   out_last
);

  // X TRANSPORT REGISTERS

  localparam int HALF = LANES / 2;
  localparam int NEAR = 0;
  localparam int FAR = 1;

  // Each distance is registered twice to keep every flop within the fanout limit. The NEAR copy feeds the compares
  // with the lanes of its own half and the one-hot select, the FAR copy the compares with the other half.
  logic [1:0][LANES-1:0][18:0] candidate;
  logic                        candidate_valid;
  logic                        candidate_first;
  logic                        candidate_last;
  logic                        gclk_candidate;

  knn_clock_gate u_gate_candidate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(gclk_candidate));

  always_ff @(posedge gclk_candidate)
    candidate <= {2{distance}};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= in_valid;
      candidate_first <= in_first;
      candidate_last <= in_last;
    end
  end

  // ALL-PAIRS COMPARES

  // precedes[i][j] is set when candidate i sorts ahead of candidate j. Ties go to the lower lane.
  logic [LANES-1:0][LANES-1:0] precedes;

  always_comb begin
    precedes = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        if (i / HALF == j / HALF)
          precedes[i][j] = candidate[NEAR][i] <= candidate[NEAR][j];
        else
          precedes[i][j] = candidate[FAR][i] <= candidate[FAR][j];
        precedes[j][i] = ~precedes[i][j];
      end
    end
  end

  // RANKS

  // The lanes ahead of a candidate are counted one-hot, first in pairs, then in halves of
  // the array, then in all. One-hot sums of small counts are two gate levels each, which
  // keeps the rank nearly as shallow as the merge's.
  logic [LANES-1:0][3:0] rank_onehot;

  for (genvar i = 0; i < LANES; i++) begin : g_rank
    logic [HALF-1:0][2:0] pair_ahead;   // one-hot count 0 to 2 per pair of lanes
    logic [1:0][HALF:0]   half_ahead;   // one-hot count 0 to HALF per half
    logic [3:0]           rank;

    always_comb begin
      for (int pair = 0; pair < HALF; pair++) begin
        pair_ahead[pair][0] = ~precedes[2*pair][i] & ~precedes[2*pair + 1][i];
        pair_ahead[pair][1] = precedes[2*pair][i] ^ precedes[2*pair + 1][i];
        pair_ahead[pair][2] = precedes[2*pair][i] & precedes[2*pair + 1][i];
      end
    end

    if (HALF == 2) begin : g_pair_halves
      assign half_ahead = pair_ahead;
    end else begin : g_quad_halves
      always_comb begin
        half_ahead = '0;
        for (int half = 0; half < 2; half++)
          for (int first = 0; first <= 2; first++)
            for (int second = 0; second <= 2; second++)
              half_ahead[half][first + second] = half_ahead[half][first + second] | (pair_ahead[2*half][first] & pair_ahead[2*half + 1][second]);
      end
    end

    always_comb begin
      rank = '0;
      for (int lower = 0; lower <= HALF; lower++)
        for (int upper = 0; upper <= HALF; upper++)
          if (lower + upper < 4)
            rank[lower + upper] = rank[lower + upper] | (half_ahead[0][lower] & half_ahead[1][upper]);
    end

    assign rank_onehot[i] = rank;
  end

  // ONE-HOT SELECT

  logic [3:0][18:0] smallest_next;
  logic             gclk_smallest;

  always_comb begin
    smallest_next = '0;
    for (int position = 0; position < 4; position++)
      for (int i = 0; i < LANES; i++)
        smallest_next[position] = smallest_next[position] | ({19{rank_onehot[i][position]}} & candidate[NEAR][i]);
  end

  knn_clock_gate u_gate_smallest (.clk(clk), .enable(candidate_valid), .test_enable(scan_en), .gated_clk(gclk_smallest));

  always_ff @(posedge gclk_smallest)
    smallest <= smallest_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      out_first <= '0;
      out_last <= 1'b0;
    end else begin
      out_valid <= candidate_valid;
      out_first <= {5{candidate_first}};
      out_last <= candidate_last;
    end
  end

endmodule
