// Flagged-score status bit, set by each score given with its flag and cleared by the STATUS read that reports it.
module knn_flagged (
  input  logic clk,
  input  logic aclk,
  input  logic core_in_reset,
  input  logic score_valid,
  input  logic score_flag,
  input  logic status_taken,            // a STATUS read is between its take and its handshake edge
  input  logic status_selected,         // the access in progress is a STATUS read
  input  logic read_done,               // s_axi_rvalid and s_axi_rready
  output logic flagged
);

  // SCORES SEEN

  // status_taken is an aclk level that spans two clk cycles. taken_before marks the second of them, whose closing
  // edge is the read's handshake edge, so seen is cleared at that edge alone.
  logic taken_before;
  logic seen;
  logic seen_or_new;

  assign seen_or_new = seen | (score_valid & score_flag);

  always_ff @(posedge clk)
    taken_before <= status_taken;

  always_ff @(posedge clk)
    seen <= ~core_in_reset & ~(status_taken & taken_before) & seen_or_new;

  // REPORTED, NOT YET TAKEN

  // What a STATUS read reported is held until the master takes the read data, so that a register-port reset that
  // drops the response loses no flagged score. The next STATUS read reports it again.
  logic pending;

  always_ff @(posedge aclk)
    pending <= ~core_in_reset & ((status_taken & seen_or_new) | (pending & ~(read_done & status_selected)));

  assign flagged = ~core_in_reset & (seen_or_new | pending);

endmodule
