// Directed bench: SEGMENT byte strobes and the edge at which a SEGMENT write applies, on every segment and byte;
// STATUS.SCORES through 8,192 scores; and the merge's first group of a pixel that follows a nearer one.
`timescale 1ps / 1ps

module knn_config_paths_tb;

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
  localparam logic [15:0] SEGMENT_BASE = 16'h0100;
  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int          LATENCY = 15;

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endfunction

  initial begin : watchdog
    #(400_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // MODEL

  // The settings of each segment as the register port holds them, changed at the handshake edge of each write.
  // A pixel takes those in force at its acceptance edge, a write at that edge included.
  logic [18:0] model_threshold [32];
  logic [1:0]  model_k_minus_1 [32];
  // The distances of a pixel to its segment's references, sorted, from which the k-th is taken: the tests use
  // pixels whose four nearest distances are fixed by construction.
  logic [18:0] nearest [32][4];

  typedef struct {
    int          accepted;
    logic [4:0]  segment;
    logic [18:0] distance;
    logic        flag;
  } expected_t;

  expected_t expected [$];
  int edge_count = 0;
  int accepted_count = 0;
  int score_count = 0;
  int boundary_pixels = 0;                  // pixels accepted one edge before a write's handshake edge

  function automatic void apply_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
    int segment;
    if (address < SEGMENT_BASE || address >= SEGMENT_BASE + 16'd128)
      return;
    segment = int'(address - SEGMENT_BASE) / 4;
    if (strobe[0]) model_threshold[segment][7:0] = data[7:0];
    if (strobe[1]) model_threshold[segment][15:8] = data[15:8];
    if (strobe[2]) model_threshold[segment][18:16] = data[18:16];
    if (strobe[3]) model_k_minus_1[segment] = data[25:24];
  endfunction

  int last_write_edge = -100;
  int last_accept_edge = -100;

  always @(posedge clk) begin : monitor
    edge_count++;
    // a write handshake at this aclk edge applies to pixels accepted at this edge
    if (aclk && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      apply_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      last_write_edge = edge_count;
      if (last_accept_edge == edge_count - 1)
        boundary_pixels++;
    end
    if (pix_valid && pix_ready) begin
      expected_t entry;
      int k;
      k = int'(model_k_minus_1[pix_seg]);
      entry.accepted = edge_count;
      entry.segment = pix_seg;
      entry.distance = nearest[pix_seg][k];
      entry.flag = nearest[pix_seg][k] > model_threshold[pix_seg];
      expected.push_back(entry);
      accepted_count++;
      last_accept_edge = edge_count;
    end
    if (score_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail("a score with no pixel in flight");
      end else begin
        expected_t entry;
        entry = expected.pop_front();
        score_count++;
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

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    @(negedge aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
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

  function automatic logic [31:0] segment_word(int segment);
    return {6'd0, model_k_minus_1[segment], 5'd0, model_threshold[segment]};
  endfunction

  // Every reference of a segment: references 0 to 7 (group 0) hold the given channel values, the others -100.
  task automatic load_segment(input int segment, input logic [7:0] first, input logic [7:0] rest);
    for (int reference = 0; reference < 64; reference++) begin
      logic [7:0] value;
      value = reference == 0 ? first : (reference < 8 ? rest : 8'h9C);
      for (int half = 0; half < 2; half++)
        write(WINDOW_BASE + 16'(512 * segment + 8 * reference + 4 * half), {4{value}});
    end
  endtask

  // PIXELS

  // Holds pix_valid high with the given pixel until the count of accepted pixels reaches the target.
  // skew: falling edges to wait first, which moves the acceptance edges' parity.
  task automatic stream_data(input int segment, input logic [63:0] data, input int target, input int skew);
    repeat (1 + skew) @(negedge clk);
    pix_seg = 5'(segment);
    pix_data = data;
    pix_valid = 1'b1;
    while (accepted_count < target)
      @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic stream(input int segment, input logic [7:0] channel, input int target, input int skew);
    stream_data(segment, {8{channel}}, target, skew);
  endtask

  task automatic drain();
    int cycles = 0;
    while (expected.size() > 0 && cycles < 100) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d pixels not scored", expected.size()));
    repeat (4) @(negedge clk);
  endtask

  // TESTS

  // Every byte lane of every SEGMENT register: a write with one lane's strobe low leaves that lane.
  task automatic test_strobes();
    logic [31:0] data;
    for (int segment = 0; segment < 32; segment++) begin
      write(SEGMENT_BASE + 16'(4 * segment), 32'h0100_2345);
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] value;
        logic [3:0] strobe;
        value = lane[0] ? 32'h0205_4A6B : 32'h0306_7F9C;
        strobe = 4'hF & ~(4'b0001 << lane);
        write(SEGMENT_BASE + 16'(4 * segment), value, strobe);
        read(SEGMENT_BASE + 16'(4 * segment), data);
        if (data !== segment_word(segment))
          fail($sformatf("SEGMENT %0d after a write with strobe %b reads %08h, expected %08h", segment, strobe, data,
                         segment_word(segment)));
      end
    end
  endtask

  // A pixel whose four nearest references are in group 0, after a pixel nearer to the other groups: the merge
  // must drop the earlier pixel's list at the first group. Segment 2: pixel B (all channels 12) lies at 2, 4, 8
  // and 16 from references 0 to 3 and at 25 from references 4 to 7; the other references are -100. Pixel A lies at
  // L from 56 of those (L = 1, 3, 5 and 9), so that its list falls before, between or after B's first four, each
  // value with a bit that B's have not. Every k follows every A.
  task automatic test_first_group();
    logic [7:0] group0 [8][2] = '{'{8'h0D, 8'h0D}, '{8'h0E, 8'h0C}, '{8'h0E, 8'h0E}, '{8'h10, 8'h0C},
                                 '{8'h11, 8'h0C}, '{8'h11, 8'h0C}, '{8'h11, 8'h0C}, '{8'h11, 8'h0C}};
    logic [63:0] near_a [4] = '{{{7{8'h9C}}, 8'h9D}, {{5{8'h9C}}, {3{8'h9D}}}, {{6{8'h9C}}, 8'h9D, 8'h9E},
                                {{7{8'h9C}}, 8'h9F}};
    logic [18:0] list_a [4] = '{19'd1, 19'd3, 19'd5, 19'd9};
    for (int reference = 0; reference < 64; reference++) begin
      logic [63:0] word;
      word = reference < 8 ? {{6{8'h0C}}, group0[reference][1], group0[reference][0]} : {8{8'h9C}};
      write(WINDOW_BASE + 16'(512 * 2 + 8 * reference), word[31:0]);
      write(WINDOW_BASE + 16'(512 * 2 + 8 * reference + 4), word[63:32]);
    end
    for (int k = 0; k < 4; k++) begin
      write(SEGMENT_BASE + 16'(4 * 2), {6'd0, 2'(k), 5'd0, 19'h7FFFF});
      for (int a = 0; a < 4; a++) begin
        nearest[2] = '{list_a[a], list_a[a], list_a[a], list_a[a]};
        stream_data(2, near_a[a], accepted_count + 1, 0);
        nearest[2] = '{19'd2, 19'd4, 19'd8, 19'd16};
        stream(2, 8'h0C, accepted_count + 1, 0);
      end
      drain();
    end
  endtask

  // SEGMENT writes while pixels of that segment stream, on each segment and byte lane, with the handshake edge
  // moved through every phase of the pixel spacing, so that pixels are accepted one edge before a handshake, at
  // it and after it. Each segment's group 0 holds one reference equal to the pixel and seven at 32 from it. Lanes 0
  // to 2 turn the threshold between 0 and a value above 32 at k = 2, which turns the flag; lane 3 turns k between 1
  // (distance 0, not flagged) and 4 (distance 32, flagged) at the threshold 0.
  task automatic test_write_edges();
    logic [31:0] low [4] = '{32'h0100_0000, 32'h0100_0000, 32'h0100_0000, 32'h0000_0000};
    logic [31:0] high [4] = '{32'h0100_00FF, 32'h0100_FF00, 32'h0107_0000, 32'h0300_0000};
    for (int segment = 0; segment < 32; segment++) begin
      load_segment(segment, 8'h0C, 8'h0A);
      nearest[segment] = '{19'd0, 19'd32, 19'd32, 19'd32};
    end
    for (int segment = 0; segment < 32; segment++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int target = accepted_count + 18;
        write(SEGMENT_BASE + 16'(4 * segment), low[lane]);
        fork
          stream(segment, 8'h0C, target, (segment + lane) % 2);
          begin
            for (int step = 0; step < 8; step++) begin
              // gaps of 1 to 11 falling edges, which move the handshake through every phase of the pixels
              repeat (1 + (3 * step + segment + 2 * lane) % 11) @(negedge clk);
              write(SEGMENT_BASE + 16'(4 * segment), step[0] ? low[lane] : high[lane], 4'b0001 << lane);
            end
          end
        join
        drain();
      end
    end
  endtask

  // STATUS.SCORES counts every score since the core reset, read at 4,095, 4,096, 8,191 and 8,192.
  task automatic test_scores();
    logic [31:0] data;
    int checkpoints [4] = '{4095, 4096, 8191, 8192};
    write(SEGMENT_BASE + 16'(4 * 5), 32'h0007_FFFF);
    for (int index = 0; index < 4; index++) begin
      stream(5, 8'h0C, checkpoints[index], 0);
      drain();
      read(STATUS, data);
      if (data[15:0] !== 16'(score_count))
        fail($sformatf("STATUS.SCORES reads %0d after %0d scores", data[15:0], score_count));
    end
  endtask

  // SEQUENCE

  initial begin : stimulus
    for (int segment = 0; segment < 32; segment++) begin
      model_threshold[segment] = 19'h7FFFF;
      model_k_minus_1[segment] = 2'd0;
      nearest[segment] = '{19'd0, 19'd0, 19'd0, 19'd0};
    end
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(negedge clk);

    test_strobes();
    test_first_group();
    test_write_edges();
    if (boundary_pixels < 32)
      fail($sformatf("only %0d pixels were accepted one edge before a write's handshake", boundary_pixels));
    // the scores so far are counted from the core reset, and the count goes on from them
    test_scores();

    $display("summary: %0d pixels accepted, %0d scored, %0d accepted one edge before a SEGMENT write's handshake",
             accepted_count, score_count, boundary_pixels);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
