// Scan shift test of the routed netlist through every chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED = 5;          // mismatches printed per chain

  // CLOCKS
  // Both clocks come from the tester at 10 ns with the same edges, so one process drives them.
  logic clk = 1'b0;
  logic aclk = 1'b0;

  initial begin : tester_clock
    forever begin
      #5ns;
      clk = 1'b1;
      aclk = 1'b1;
      #5ns;
      clk = 1'b0;
      aclk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // Functional inputs are held low, as a tester holds them during shift.
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic [4:0]  pix_seg = '0;
  wire         pix_ready;
  wire         score_valid;
  wire  [18:0] score_dist;
  wire         score_flag;
  wire  [4:0]  score_seg;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  knn_scorer dut (.*);

  // CHAINS

  int length [CHAINS];
  bit invert [CHAINS];
  int shifts;

  initial begin : read_chains
    int count;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS)
      $fatal(1, "SCAN FAIL: +chains=%0d expected", CHAINS);
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), parity))
        $fatal(1, "SCAN FAIL: no length or parity for chain %0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: chain %0d length %0d out of range", chain, length[chain]);
      invert[chain] = parity[0];
      if (length[chain] > shifts)
        shifts = length[chain];
    end

    // Every flop of the longest chain sees a full chain length of the pattern after it is flushed
    shifts = 2 * shifts + 16;
  end

  // PATTERN
  // One 16-bit LFSR per chain, each from its own seed, so that a chain that is longer or shorter by any
  // count, or that takes another chain's bits, gives mismatches.
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // SHIFT AND COMPARE
  // The bit driven after n rising edges is taken by the first flop at edge n + 1 and shows on scan_out after
  // edge n + length, where it is sampled at the falling edge.
  logic [15:0] state [CHAINS];
  bit          sent [CHAINS][];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          failed_chains;

  initial begin : shift
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ (16'h1F35 * 16'(chain + 1));
      sent[chain] = new[shifts + 1];
      sent[chain][0] = state[chain][0];
      scan_in[chain] = state[chain][0];
    end

    for (int edges = 1; edges <= shifts; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          logic expected;
          expected = sent[chain][edges - length[chain]] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            if (unknowns[chain] < REPORTED)
              $display("chain %0d: scan_out unknown after %0d edges", chain, edges);
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORTED)
              $display("chain %0d: scan_out %b after %0d edges, expected %b", chain, scan_out[chain], edges, expected);
            mismatches[chain]++;
          end
        end
        state[chain] = lfsr_next(state[chain]);
        sent[chain][edges] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // RESULT
    failed_chains = 0;
    $display("chain  length  parity  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %6d  %8d  %10d  %7d", chain, length[chain], invert[chain], compared[chain],
               mismatches[chain], unknowns[chain]);
      if (mismatches[chain] || unknowns[chain] || compared[chain] < length[chain])
        failed_chains++;
    end
    if (failed_chains)
      $error("SCAN FAIL: %0d of %0d chains do not shift as listed", failed_chains, CHAINS);
    else
      $display("SCAN PASS: %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
