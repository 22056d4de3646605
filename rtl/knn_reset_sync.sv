// Reset sample registers of one clock domain, with its in-reset indicator and replicated logic reset.
module knn_reset_sync #(
  parameter int DEPTH = 3,
  parameter int COPIES = 1,
  parameter int INDICATOR_COPIES = 1
) (
  input  logic                        clk,
  input  logic                        reset_n,
  output logic                        released,     // reset_n and every earlier sample are high
  output logic [INDICATOR_COPIES-1:0] in_reset,
  output logic [COPIES-1:0]           logic_reset
);

  // SAMPLES

  logic [DEPTH-2:0] sample;

  always_ff @(posedge clk)
    sample[0] <= reset_n;

  for (genvar stage = 1; stage < DEPTH - 1; stage++) begin : g_sample
    always_ff @(posedge clk)
      sample[stage] <= sample[stage - 1];
  end

  assign released = reset_n & (&sample);

  // INDICATOR

  always_ff @(posedge clk)
    in_reset <= {INDICATOR_COPIES{~released}};

  // LOGIC RESET

  // The last sample exists only as these inverted replicas, one or more per unit, so that
  // no copy drives more than 24 loads.
  always_ff @(posedge clk)
    logic_reset <= {COPIES{~sample[DEPTH - 2]}};

endmodule
