// Directed bench: a SEGMENT write whose handshake edge is the first aclk edge A that samples s_axi_aresetn low has
// no effect, and a pixel accepted at edge A or A+1 is scored with the k and threshold in force before the reset.
// Built with KNN_LANES_4 defined, the bench runs the design at four lanes.
`timescale 1ps / 1ps

module knn_regport_reset_tb;

  // CLOCKS

  // clk and aclk come from one process, so that every aclk edge falls in the time step of its clk edge. Inputs
  // change at falling clk edges only.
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

`ifdef KNN_LANES_4
  localparam int LANES = 4;
  knn_scorer #(.LANES(4)) dut (
`else
  localparam int LANES = 8;
  knn_scorer dut (
`endif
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

  localparam logic [15:0] SEGMENT_BASE = 16'h0100;
  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int          LATENCY = LANES == 4 ? 23 : 15;
  localparam logic [31:0] RESET_WORD = 32'h0007_FFFF;       // k = 1, THRESHOLD 0x7FFFF
  localparam logic [31:0] OFFERED_WORD = 32'h0300_0000;     // k = 4, THRESHOLD 0

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endfunction

  initial begin : watchdog
    #(100_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // MODEL

  // The pixel has every channel 12. Group 0 of each segment under test holds references at 0, 4, 16 and 36 from
  // it, and the other references lie at 100,352, so the k-th distance is 0, 4, 16 or 36 for k = 1 to 4.
  localparam logic [18:0] NEAREST [4] = '{19'd0, 19'd4, 19'd16, 19'd36};

  typedef struct {
    int          accepted;
    logic [4:0]  segment;
    logic [18:0] distance;
    logic        flag;
  } expected_t;

  expected_t expected [$];
  logic [31:0] in_force [32];       // the SEGMENT word with which a pixel accepted now is scored
  int  edge_count = 0;
  int  accept_edge = -1;            // the edge of the last accepted pixel
  int  first_low_edge = -1;         // the last edge A that sampled s_axi_aresetn low first
  int  handshake_edge = -1;         // the last aclk edge with awvalid, awready, wvalid and wready high
  logic aresetn_sample = 1'b0;
  logic no_response = 1'b0;         // bvalid and rvalid must stay low
  int  scored = 0;

  function automatic expected_t score_of(int accepted, logic [4:0] segment);
    expected_t entry;
    logic [31:0] word;
    word = in_force[segment];
    entry.accepted = accepted;
    entry.segment = segment;
    entry.distance = NEAREST[word[25:24]];
    entry.flag = entry.distance > word[18:0];
    return entry;
  endfunction

  always @(posedge clk) begin : monitor
    edge_count++;
    if (aclk) begin
      if (s_axi_aresetn === 1'b0 && aresetn_sample === 1'b1)
        first_low_edge = edge_count;
      aresetn_sample = s_axi_aresetn;
      // a write handshaken at an edge that samples s_axi_aresetn high applies to pixels accepted at that edge
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        handshake_edge = edge_count;
        if (s_axi_aresetn === 1'b1 && s_axi_awaddr >= SEGMENT_BASE && s_axi_awaddr < SEGMENT_BASE + 16'd128)
          in_force[(s_axi_awaddr - SEGMENT_BASE) / 4] = s_axi_wdata;
      end
      if (no_response && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
        fail($sformatf("a response at aclk edge %0d (bvalid %b, rvalid %b), where none is due", edge_count,
                       s_axi_bvalid, s_axi_rvalid));
    end
    if (pix_valid && pix_ready) begin
      expected.push_back(score_of(edge_count, pix_seg));
      accept_edge = edge_count;
    end
    // a score presented after the first edge of the power-up reset follows the power-up state
    if (score_valid === 1'b1 && edge_count > 1) begin
      if (expected.size() == 0) begin
        fail("a score with no pixel in flight");
      end else begin
        expected_t entry;
        entry = expected.pop_front();
        scored++;
        if (edge_count - 1 - entry.accepted != LATENCY)
          fail($sformatf("pixel accepted at edge %0d scored after edge %0d", entry.accepted, edge_count - 1));
        if (score_dist !== entry.distance || score_flag !== entry.flag || score_seg !== entry.segment)
          fail($sformatf("pixel accepted at edge %0d: segment %0d distance %0d flag %b, expected %0d %0d %b",
                         entry.accepted, score_seg, score_dist, score_flag, entry.segment, entry.distance,
                         entry.flag));
      end
    end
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

  task automatic write_segment(input int segment, input logic [31:0] word);
    write(SEGMENT_BASE + 16'(4 * segment), word);
  endtask

  task automatic expect_segment(input string when, input int segment, input logic [31:0] word);
    logic [31:0] data;
    read(SEGMENT_BASE + 16'(4 * segment), data);
    if (data !== word)
      fail($sformatf("%s: SEGMENT[%0d] reads %08h, expected %08h", when, segment, data, word));
  endtask

  // References 0 to 3 differ from the pixel in channel 0 by 0, 2, 4 and 6; the others hold -100 in every channel.
  task automatic load_segment(input int segment);
    for (int reference = 0; reference < 64; reference++) begin
      logic [31:0] low;
      logic [31:0] high;
      if (reference < 4) begin
        low = {{3{8'h0C}}, 8'(12 + 2 * reference)};
        high = {4{8'h0C}};
      end else begin
        low = {4{8'h9C}};
        high = {4{8'h9C}};
      end
      write(WINDOW_BASE + 16'(512 * segment + 8 * reference), low);
      write(WINDOW_BASE + 16'(512 * segment + 8 * reference + 4), high);
    end
  endtask

  // PIXELS

  task automatic drain();
    int cycles = 0;
    while (expected.size() > 0 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d pixels not scored", expected.size()));
    repeat (2 * 64 / LANES + 4) @(negedge clk);
  endtask

  // One pixel, offered at the falling edge before an edge at which pix_ready is high, and taken away after it.
  task automatic pixel_now(input int segment);
    pix_valid = 1'b1;
    pix_seg = 5'(segment);
    pix_data = {8{8'h0C}};
  endtask

  // One pixel, accepted whenever the block takes it.
  task automatic pixel(input int segment);
    int cycles = 0;
    @(negedge clk);
    pixel_now(segment);
    do begin
      @(negedge clk);
      cycles++;
    end while (accept_edge != edge_count && cycles < 64);
    pix_valid = 1'b0;
    if (accept_edge != edge_count)
      fail("pixel not accepted");
  endtask

  // TESTS

  // A SEGMENT write is offered with OFFERED_WORD while SEGMENT[segment] holds previous. The port decides it at aclk
  // edge T, and the next aclk edge is its handshake edge H = T+2.
  //   reset: s_axi_aresetn goes low after T, so that H is edge A; without it, the write completes at H.
  //   kept:  awvalid and wvalid stay high through edge A; otherwise they fall with s_axi_aresetn.
  //   late:  the pixel is accepted at edge H+1; otherwise at edge H.
  task automatic interrupted_write(input int segment, input logic [31:0] previous, input bit reset, input bit kept,
                                   input bit late);
    string name;
    int    target;
    name = $sformatf("segment %0d, SEGMENT %08h before, %s, pixel at %s", segment, previous,
                     reset ? (kept ? "reset, valids kept at A" : "reset, valids dropped at A") : "no reset",
                     late ? (reset ? "A+1" : "H+1") : (reset ? "A" : "H"));
    write_segment(segment, previous);
    drain();

    // the falling clk edge before aclk edge T
    do @(negedge clk); while (aclk !== 1'b0);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = SEGMENT_BASE + 16'(4 * segment);
    s_axi_wdata = OFFERED_WORD;
    s_axi_wstrb = 4'hF;
    @(negedge clk);                                           // after T
    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
      fail({name, ": the write was not decided at edge T"});
    target = edge_count + 2 + (late ? 1 : 0);
    if (reset) begin
      s_axi_aresetn = 1'b0;
      no_response = 1'b1;
      if (!kept) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    @(negedge clk);                                           // after T+1
    if (!late)
      pixel_now(segment);
    @(negedge clk);                                           // after H
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (reset && first_low_edge != edge_count)
      fail({name, ": edge H did not sample s_axi_aresetn low first"});
    if ((!reset || kept) && handshake_edge != edge_count)
      fail({name, ": no handshake at edge H"});
    if (late)
      pixel_now(segment);
    else
      pix_valid = 1'b0;
    @(negedge clk);                                           // after H+1
    pix_valid = 1'b0;
    if (accept_edge != target)
      fail($sformatf("%s: the pixel was accepted at edge %0d, not at %0d", name, accept_edge, target));

    if (reset) begin
      // s_axi_aresetn is sampled low at A and A+2, then the port's logic is cleared and opens again at B+6
      @(negedge clk);                                         // after A+2
      s_axi_aresetn = 1'b1;
      repeat (8) @(negedge aclk);
      no_response = 1'b0;
      in_force[segment] = RESET_WORD;
      expect_segment({name, ", after the reset"}, segment, RESET_WORD);
    end else begin
      if (s_axi_bvalid !== 1'b1)
        wait_for("bvalid", s_axi_bvalid);
      s_axi_bready = 1'b1;
      @(negedge aclk);
      s_axi_bready = 1'b0;
      expect_segment({name, ", after the write"}, segment, OFFERED_WORD);
    end
    drain();
    // a pixel accepted afterwards takes the settings now in force
    pixel(segment);
    drain();
  endtask

  // SEQUENCE

  int segments [2] = '{3, 20};
  logic [31:0] before_words [2] = '{RESET_WORD, 32'h0100_0003};   // k = 1 and 0x7FFFF; k = 2 and 3
  int cases = 0;

  initial begin : stimulus
    for (int segment = 0; segment < 32; segment++)
      in_force[segment] = RESET_WORD;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(negedge clk);

    foreach (segments[index])
      load_segment(segments[index]);
    foreach (segments[index])
      foreach (before_words[word])
        for (int variant = 0; variant < 6; variant++) begin
          // no reset with the pixel at H and H+1, then the reset with valids dropped and kept, pixel at A and A+1
          interrupted_write(segments[index], before_words[word], variant >= 2, variant >= 4, variant % 2 == 1);
          cases++;
        end
    drain();

    $display("summary: %0d cases, %0d pixels scored", cases, scored);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
