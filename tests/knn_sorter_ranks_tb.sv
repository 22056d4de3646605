// Directed bench: the sorter's ranks, with pixels that put the eight lanes of a group in random orders.
`timescale 1ps / 1ps

module knn_sorter_ranks_tb;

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

  localparam logic [15:0] SEGMENT_BASE = 16'h0100;
  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int          LATENCY = 15;
  localparam int          SEGMENT = 9;
  localparam int          PIXELS = 2000;        // for each k

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, what);
  endfunction

  initial begin : watchdog
    #(400_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // MODEL

  // The segment's references as written, and the k in force. The bench computes every distance of a pixel and
  // expects the k-th smallest.
  logic signed [7:0] reference [64][8];
  int                k_minus_1 = 0;

  typedef struct {
    int          accepted;
    logic [18:0] distance;
  } expected_t;

  expected_t expected [$];
  int edge_count = 0;
  int accepted_count = 0;
  int score_count = 0;

  function automatic logic [18:0] kth_distance(logic [63:0] pixel, int k);
    int distances [64];
    for (int index = 0; index < 64; index++) begin
      distances[index] = 0;
      for (int channel = 0; channel < 8; channel++) begin
        int difference;
        difference = int'($signed(pixel[8*channel +: 8])) - int'(reference[index][channel]);
        distances[index] += difference * difference;
      end
    end
    distances.sort();
    return 19'(distances[k]);
  endfunction

  // a fixed linear congruential sequence, so that every simulator draws the same pixels
  int unsigned random_state = 32'd31;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 16;
  endfunction

  always @(posedge clk) begin : monitor
    edge_count++;
    if (pix_valid && pix_ready) begin
      expected_t entry;
      entry.accepted = edge_count;
      entry.distance = kth_distance(pix_data, k_minus_1);
      expected.push_back(entry);
      accepted_count++;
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
        if (score_dist !== entry.distance || score_flag !== 1'b0 || score_seg !== 5'(SEGMENT))
          fail($sformatf("pixel accepted at edge %0d (k = %0d): segment %0d distance %0d flag %b, expected %0d %0d 0",
                         entry.accepted, k_minus_1 + 1, score_seg, score_dist, score_flag, SEGMENT,
                         entry.distance));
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

  // PIXELS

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

  // Reference i of group 0 (lane i) holds 0 in channel i and 8 in the others, and every other reference -100. A
  // pixel with channels x from 0 to 15 then lies at a distance from reference i that grows with x[i] alone
  // (16 x[i] plus a common part), and far from the other groups, so its channels choose the order of the lanes.
  // Random channels with repeats put every lane at every rank, ahead of and behind every other lane and in ties,
  // for each k.
  task automatic test_ranks();
    for (int index = 0; index < 64; index++)
      for (int channel = 0; channel < 8; channel++)
        reference[index][channel] = index >= 8 ? -8'sd100 : (channel == index ? 8'sd0 : 8'sd8);
    for (int index = 0; index < 64; index++)
      for (int half = 0; half < 2; half++) begin
        logic [31:0] word;
        for (int channel = 0; channel < 4; channel++)
          word[8*channel +: 8] = reference[index][4*half + channel];
        write(WINDOW_BASE + 16'(512 * SEGMENT + 8 * index + 4 * half), word);
      end
    for (int k = 0; k < 4; k++) begin
      write(SEGMENT_BASE + 16'(4 * SEGMENT), {6'd0, 2'(k), 5'd0, 19'h7FFFF});
      k_minus_1 = k;
      @(negedge clk);
      pix_seg = 5'(SEGMENT);
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int target = accepted_count + 1;
        for (int channel = 0; channel < 8; channel++)
          pix_data[8*channel +: 8] = 8'(next_random() % 16);
        pix_valid = 1'b1;
        while (accepted_count < target)
          @(negedge clk);
      end
      pix_valid = 1'b0;
      drain();
    end
  endtask

  // SEQUENCE

  initial begin : stimulus
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (16) @(negedge clk);

    test_ranks();

    $display("summary: %0d pixels accepted, %0d scored", accepted_count, score_count);
    if (score_count != 4 * PIXELS)
      fail($sformatf("%0d scores for %0d pixels", score_count, 4 * PIXELS));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
