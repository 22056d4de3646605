// Directed bench: STATUS.FLAGGED across register-port resets that drop a STATUS response.
`timescale 1ps / 1ps

module knn_flagged_reset_tb;

  // CLOCKS

  // clk and aclk come from one process, so that every aclk edge falls in the time step of its clk edge. Inputs
  // change at falling edges only.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int   half_ps = 417;

  initial begin : clock_generator
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_ps = $rtoi(period_ns * 500.0 + 0.5);
    forever begin
      #(half_ps);
      clk = 1'b1;
      aclk = ~aclk;
      #(half_ps);
      clk = 1'b0;
    end
  end

  // DESIGN

  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic [63:0] pix_data = '0;
  logic [4:0]  pix_seg = '0;
  logic        pix_ready;
  logic        score_valid;
  logic [18:0] score_dist;
  logic        score_flag;
  logic [4:0]  score_seg;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  knn_scorer dut (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_data(pix_data), .pix_seg(pix_seg), .pix_ready(pix_ready),
    .score_valid(score_valid), .score_dist(score_dist), .score_flag(score_flag), .score_seg(score_seg),
    .aclk(aclk), .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready), .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  // CHECKS

  localparam logic [15:0] STATUS = 16'h0004;
  localparam int          FLAGGED = 17;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endfunction

  initial begin : watchdog
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // REGISTER PORT

  // Waits at falling aclk edges for a condition, at most 64 cycles.
  task automatic wait_for(input string what, ref logic signal);
    int cycles = 0;
    do begin
      @(negedge aclk);
      cycles++;
    end while (signal !== 1'b1 && cycles < 64);
    if (signal !== 1'b1)
      fail({what, " never rose"});
  endtask

  // A read whose data is taken at once.
  task automatic read(input logic [15:0] address, output logic [31:0] data);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_for("arready", s_axi_arready);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1)
      wait_for("rvalid", s_axi_rvalid);
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of %04h: rresp %0d", address, s_axi_rresp));
    s_axi_rready = 1'b1;
    @(negedge aclk);
    s_axi_rready = 1'b0;
  endtask

  // A read whose data the master never takes: the register port is reset a given number of aclk cycles after
  // the handshake edge, with rready low throughout.
  task automatic read_dropped(input logic [15:0] address, input int delay);
    @(negedge aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    wait_for("arready", s_axi_arready);
    @(negedge aclk);
    s_axi_arvalid = 1'b0;
    repeat (delay) @(negedge aclk);
    port_reset();
  endtask

  task automatic port_reset();
    s_axi_aresetn = 1'b0;
    repeat (2) @(negedge aclk);
    s_axi_aresetn = 1'b1;
    repeat (4) @(negedge aclk);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    wait_for("awready", s_axi_awready);
    @(negedge aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (s_axi_bvalid !== 1'b1)
      wait_for("bvalid", s_axi_bvalid);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of %04h: bresp %0d", address, s_axi_bresp));
    s_axi_bready = 1'b1;
    @(negedge aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic expect_flagged(input string when, input logic expected);
    logic [31:0] data;
    read(STATUS, data);
    if (data[FLAGGED] !== expected)
      fail($sformatf("%s: STATUS.FLAGGED %b, expected %b", when, data[FLAGGED], expected));
  endtask

  // PIXELS

  // One pixel of segment 0, then its score, which must be flagged: every reference of segment 0 is zero, each
  // channel of the pixel is 1 (distance 8), and the threshold is 0.
  task automatic flagged_score();
    int cycles = 0;
    @(negedge clk);
    pix_valid = 1'b1;
    pix_data = {8{8'h01}};
    pix_seg = 5'd0;
    while (pix_ready !== 1'b1 && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
    @(negedge clk);
    pix_valid = 1'b0;
    cycles = 0;
    while (score_valid !== 1'b1 && cycles < 64) begin
      @(negedge clk);
      cycles++;
    end
    if (score_valid !== 1'b1 || score_flag !== 1'b1 || score_dist !== 19'd8)
      fail($sformatf("score: valid %b flag %b distance %0d, expected 1, 1 and 8", score_valid, score_flag, score_dist));
    repeat (4) @(negedge clk);
  endtask

  // SEQUENCE

  initial begin : stimulus
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(negedge clk);

    // With no score given, a STATUS read whose response a register-port reset drops has reported nothing, so
    // the next STATUS read returns 0.
    expect_flagged("after reset", 1'b0);
    for (int delay = 0; delay < 4; delay++) begin
      read_dropped(STATUS, delay);
      expect_flagged($sformatf("no score, response dropped %0d cycles after the handshake", delay), 1'b0);
    end

    // Segment 0: every reference zero, threshold 0, k = 1.
    for (int reference = 0; reference < 64; reference++)
      for (int half = 0; half < 2; half++)
        write(16'h8000 + 16'(8 * reference + 4 * half), 32'h0000_0000);
    write(16'h0100, 32'h0000_0000);

    // A flagged score is reported once. A read that reports it and is dropped leaves it to the next read, and a
    // dropped read after the score was taken reports nothing again.
    flagged_score();
    expect_flagged("one flagged score", 1'b1);
    expect_flagged("second read", 1'b0);
    for (int delay = 0; delay < 4; delay++) begin
      // A register-port reset restores the threshold to 0x7FFFF, and keeps the references.
      write(16'h0100, 32'h0000_0000);
      flagged_score();
      read_dropped(STATUS, delay);
      expect_flagged($sformatf("flagged score, response dropped %0d cycles after the handshake", delay), 1'b1);
      read_dropped(STATUS, delay);
      expect_flagged($sformatf("reported score, response dropped %0d cycles after the handshake", delay), 1'b0);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
