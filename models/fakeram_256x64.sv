// Simulation model of the fakeram_256x64 SRAM macro with a plain write.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word, where the platform's own model ORs it into the old one.
  // The read port returns the old word during a write.
  always_ff @(posedge clk)
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;

  // The Liberty view gives an unconditional clock-to-output arc, so the output is not
  // held on an idle cycle. It goes unknown there, as in the platform's model.
  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= 'x;

endmodule
