// Four-state power-up test: no output is unknown once its domain's reset has acted.
`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  // aclk rises with every odd rising edge of clk, both from this one process, as in the main testbench.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int unsigned edges = 0;

  initial begin : clock_generator
    forever begin
      #471ps;
      edges = edges + 1;
      clk = 1'b1;
      aclk = edges[0];
      #470ps;
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // Every input that the block may ignore while idle is unknown. The valid signals are low, and the
  // response readies are high, as an idle manager leaves them.
  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = 'x;
  logic [4:0]  pix_seg = 'x;
  wire         pix_ready;
  wire         score_valid;
  wire  [18:0] score_dist;
  wire         score_flag;
  wire  [4:0]  score_seg;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr = 'x;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr = 'x;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  wire  [7:0]  scan_out;

  knn_scorer dut (.*);

  // RESETS
  // Both resets are low from the first edge: rst_n for the 8 clk edges that power-up needs, s_axi_aresetn
  // for one aclk edge, the shortest reset of the register port.
  int core_cycles = 8;
  int port_cycles = 1;
  int idle_cycles = 64;
  int core_first;
  int core_last;
  int port_first;
  int port_last;

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("port_cycles=%d", port_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    core_first = 1;
    core_last = core_cycles;
    port_first = 1;
    port_last = 1 + 2 * (port_cycles - 1);
  end

  always @(negedge clk) begin
    if (edges == core_last)
      rst_n <= 1'b1;
    if (edges == port_last)
      s_axi_aresetn <= 1'b1;
  end

  // CHECKS
  // Each output is checked from the edge after which the interface defines it: the readies and valids
  // from the first edge that samples their reset, the data outputs from the edge that clears them.
  int unknown_count = 0;
  int reported = 0;
  int checked = 0;

  task automatic check_output(string name, int from_edge, logic [31:0] value, int width);
    string bits;
    if (edges < from_edge)
      return;
    checked++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (reported < 20) begin
        bits = "";
        for (int bit_index = width - 1; bit_index >= 0; bit_index--)
          bits = {bits, $sformatf("%b", value[bit_index])};
        $display("%s is %s after clk edge %0d", name, bits, edges);
        reported++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (edges >= 1) begin
      check_output("pix_ready",     core_first,     32'(pix_ready),     1);
      check_output("score_valid",   core_first + 1, 32'(score_valid),   1);  // low after l+1 on
      check_output("score_flag",    core_first + 3, 32'(score_flag),    1);
      check_output("score_dist",    core_first + 3, 32'(score_dist),    19);
      check_output("score_seg",     core_first + 3, 32'(score_seg),     5);
      check_output("s_axi_awready", port_first,     32'(s_axi_awready), 1);
      check_output("s_axi_wready",  port_first,     32'(s_axi_wready),  1);
      check_output("s_axi_arready", port_first,     32'(s_axi_arready), 1);
      check_output("s_axi_bvalid",  port_first,     32'(s_axi_bvalid),  1);
      check_output("s_axi_rvalid",  port_first,     32'(s_axi_rvalid),  1);
      check_output("s_axi_bresp",   port_first + 4, 32'(s_axi_bresp),   2);
      check_output("s_axi_rresp",   port_first + 4, 32'(s_axi_rresp),   2);
      check_output("s_axi_rdata",   port_first + 4, s_axi_rdata,        32);
    end
  end

  // RESULT

  initial begin
    #1ns;
    wait (edges == core_last + 3 + idle_cycles);
    @(negedge clk);
    #1ps;
    $display("after %0d clk edges: pix_ready %b score_valid %b score_flag %b awready %b wready %b arready %b",
             edges, pix_ready, score_valid, score_flag, s_axi_awready, s_axi_wready, s_axi_arready);
    $display("bvalid %b bresp %b rvalid %b rresp %b score_dist %h score_seg %h rdata %h",
             s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, score_dist, score_seg, s_axi_rdata);
    if (checked == 0)
      $error("RESET-X FAIL: no output was checked");
    else if (unknown_count)
      $error("RESET-X FAIL: %0d unknown output samples of %0d after reset", unknown_count, checked);
    else
      $display("RESET-X PASS: %0d output samples known, resets of %0d clk and %0d aclk cycles, %0d idle cycles",
               checked, core_cycles, port_cycles, idle_cycles);
    $finish;
  end

endmodule
