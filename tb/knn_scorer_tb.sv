// Self-checking top-level testbench of knn_scorer.
`timescale 1ns/1ps

module knn_scorer_tb;
  import knn_tb_pkg::*;

  // CLOCKS
  // Both clocks come from this one process with blocking assignments, so that every aclk edge falls in the
  // same time step as its clk edge and nothing races. The edge counter moves before the clocks rise.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  int unsigned cycle = 0;
  int period_ps = 941;
  int high_ps = 470;
  int low_ps = 471;
  int drive_ps = 94;

  initial begin : clock_generator
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    drive_ps = period_ps / 10;
    forever begin
      #(low_ps * 1ps);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = cycle[0];
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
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
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  knn_scorer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_seg       (pix_seg),
    .pix_ready     (pix_ready),
    .score_valid   (score_valid),
    .score_dist    (score_dist),
    .score_flag    (score_flag),
    .score_seg     (score_seg),
    .aclk          (aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  string test_name = "workload";
  int unsigned seed = 1;
  int max_errors = 10;
  bit verbose = 1'b0;
  bit abort_run = 1'b0;
  int errors = 0;
  int unsigned watchdog_cycles = 100000;
  bit [63:0] random_state = 64'd0;

  function automatic void fail(string rule, string detail);
    errors++;
    $display("ERROR cycle %0d (%0t): %s: %s", cycle, $realtime, rule, detail);
  endfunction

  function automatic bit [31:0] random32();
    bit [63:0] value;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    value = mix64(random_state);
    return value[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 32'd100) < percent;
  endfunction

  // REFERENCE MODEL STATE
  // The monitor predicts every output for every cycle from what it saw at the pins. Edge n is the n-th rising
  // edge of clk, aclk edges are the odd ones, and a value sampled at edge n is the one driven after edge n-1.

  // Loop bounds are variables, so that the simulator does not unroll the scoring loops at every call.
  int segment_count = SEGMENTS;
  int reference_count = REFERENCES;
  int history_length = 64;
  int median_samples = 21;
  int channel_count = 8;

  bit rst_seen [64];
  bit ares_seen [64];
  bit accepted_seen [64];

  typedef struct {
    int          due;
    int          accepted;
    bit [18:0]   distance;
    bit          flag;
    bit [4:0]    segment;
    bit          value_known;
  } score_t;

  score_t score_queue [$];
  int accept_edges [$];

  bit        exp_pix_ready;
  bit        exp_score_valid;
  bit [18:0] exp_score_dist;
  bit        exp_score_flag;
  bit [4:0]  exp_score_seg;
  bit        exp_score_known;
  bit        exp_seg_known;
  bit [15:0] scores_count;
  bit        scores_known;
  bit        busy_now;
  bit        busy_known;
  int        power_up_edge;             // the first edge that samples rst_n low, 0 before it

  // FLAGGED: flagged scores that no STATUS read has reported yet, and those that a STATUS read reported whose data
  // the master has not yet taken
  bit        flag_unreported;
  bit        flag_carried;
  bit        flag_known;

  // Flagged scores seen at the pins, by edge, until a completed STATUS read reports them
  int        flag_edges [$];
  int        flag_cleared_edge;
  int        flag_scores;
  int        flag_reports;
  int        flag_phase_seen [int];     // flagged scores by edge less the H of the read that reported them
  int        flag_at_handshake;         // flagged scores given at the handshake edge of a STATUS read
  int        status_handshake;

  bit [18:0] cfg_threshold [SEGMENTS];
  bit [1:0]  cfg_k_minus_1 [SEGMENTS];
  bit        cfg_known [SEGMENTS];
  bit [63:0] mem_word [SEGMENTS][REFERENCES];
  bit [7:0]  mem_known [SEGMENTS][REFERENCES];

  bit        pending_write;
  int        pending_edge;
  decoded_t  pending_target;
  bit [31:0] pending_data;
  bit [3:0]  pending_strobe;

  typedef enum int {
    PORT_RESET,
    PORT_IDLE,
    PORT_READY,
    PORT_WAIT,
    PORT_RESPONSE
  } port_state_t;

  port_state_t port_state;
  bit          port_write;
  bit [15:0]   port_address;
  bit [31:0]   port_data;
  bit [3:0]    port_strobe;
  int          port_handshake;
  bit          port_forced;                // core reset ends the window access at this aclk edge
  bit          response_free;              // a window response may rise at the last aclk edge
  bit          indicator;                  // register-port reset indicator after the last edge

  bit        exp_awready;
  bit        exp_wready;
  bit        exp_arready;
  bit        exp_bvalid;
  bit        exp_rvalid;
  bit [1:0]  exp_bresp;
  bit [1:0]  exp_rresp;
  logic [31:0] exp_rdata;                   // unknown where an unwritten reference was read
  bit [31:0] exp_rdata_care;
  bit        axi_data_known;
  logic [40:0] axi_previous;

  // events for the drivers, by edge number
  int        mon_accept_cycle;
  bit [18:0] mon_accept_dist;
  bit        mon_accept_flag;
  bit        mon_accept_known;
  int        mon_write_handshake;
  int        mon_read_handshake;
  int        mon_write_taken;
  int        mon_read_taken;
  bit [1:0]  mon_bresp;
  bit [1:0]  mon_rresp;
  bit [31:0] mon_rdata;

  // statistics and figures
  int  pixels_accepted;
  int  pixels_scored;
  int  pixels_dropped;
  int  window_responses;
  int  window_latency_min;
  int  window_latency_max;
  int  first_latency;
  int  latency_min;
  int  latency_max;
  bit  stretch_open;
  int  stretch_count;
  int  stretch_first;
  int  stretch_last;
  realtime stretch_first_time;
  realtime stretch_last_time;

  // Every variable of the model is set here, because a gate simulation fills the bench's uninitialised
  // variables with random values.
  function automatic void model_init();
    for (int index = 0; index < history_length; index++) begin
      rst_seen[index] = 1'b0;
      ares_seen[index] = 1'b0;
      accepted_seen[index] = 1'b0;
    end
    score_queue.delete();
    accept_edges.delete();
    exp_pix_ready = 1'b0;
    exp_score_valid = 1'b0;
    exp_score_dist = '0;
    exp_score_flag = 1'b0;
    exp_score_seg = '0;
    exp_score_known = 1'b0;
    exp_seg_known = 1'b0;
    scores_count = '0;
    scores_known = 1'b0;
    busy_now = 1'b0;
    busy_known = 1'b0;
    power_up_edge = 0;
    flag_unreported = 1'b0;
    flag_carried = 1'b0;
    flag_known = 1'b0;
    flag_edges.delete();
    flag_cleared_edge = -1;
    flag_scores = 0;
    flag_reports = 0;
    flag_phase_seen.delete();
    flag_at_handshake = 0;
    status_handshake = -1;
    for (int segment = 0; segment < segment_count; segment++) begin
      cfg_threshold[segment] = THRESHOLD_RESET;
      cfg_k_minus_1[segment] = 2'd0;
      cfg_known[segment] = 1'b0;
      for (int reference = 0; reference < reference_count; reference++) begin
        mem_word[segment][reference] = '0;
        mem_known[segment][reference] = '0;
      end
    end
    pending_write = 1'b0;
    pending_edge = -1;
    pending_target = decode(16'hFFFF);
    pending_data = '0;
    pending_strobe = '0;
    port_state = PORT_RESET;
    port_write = 1'b0;
    port_address = '0;
    port_data = '0;
    port_strobe = '0;
    port_handshake = 0;
    port_forced = 1'b0;
    response_free = 1'b0;
    indicator = 1'b1;
    exp_awready = 1'b0;
    exp_wready = 1'b0;
    exp_arready = 1'b0;
    exp_bvalid = 1'b0;
    exp_rvalid = 1'b0;
    exp_bresp = '0;
    exp_rresp = '0;
    exp_rdata = '0;
    exp_rdata_care = '1;
    axi_data_known = 1'b0;
    axi_previous = '0;
    mon_accept_cycle = -1;
    mon_accept_dist = '0;
    mon_accept_flag = 1'b0;
    mon_accept_known = 1'b0;
    mon_write_handshake = -1;
    mon_read_handshake = -1;
    mon_write_taken = -1;
    mon_read_taken = -1;
    mon_bresp = '0;
    mon_rresp = '0;
    mon_rdata = '0;
    pixels_accepted = 0;
    pixels_scored = 0;
    pixels_dropped = 0;
    window_responses = 0;
    window_latency_min = 1 << 30;
    window_latency_max = 0;
    first_latency = -1;
    latency_min = 1 << 30;
    latency_max = 0;
    stretch_open = 1'b0;
    stretch_count = 0;
    stretch_first = 0;
    stretch_last = 0;
    stretch_first_time = 0;
    stretch_last_time = 0;
  endfunction

  function automatic bit rst_at(int edge_number);
    if (edge_number < 1)
      return 1'b0;
    return rst_seen[edge_number % 64];
  endfunction

  function automatic bit ares_at(int edge_number);
    if (edge_number < 1)
      return 1'b0;
    return ares_seen[edge_number % 64];
  endfunction

  // The core's in-reset indicator after the given edge: rst_n sampled low at that edge or one of the two before
  function automatic bit core_in_reset_after(int edge_number);
    return !(rst_at(edge_number) && rst_at(edge_number - 1) && rst_at(edge_number - 2));
  endfunction

  function automatic bit recent_acceptance(int edge_number);
    for (int back = 0; back <= GROUPS - 2; back++)
      if (edge_number - back >= 1 && accepted_seen[(edge_number - back) % 64])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit segment_known(int segment);
    if (!cfg_known[segment])
      return 1'b0;
    for (int reference = 0; reference < reference_count; reference++)
      if (mem_known[segment][reference] != 8'hFF)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int unsigned model_distance(bit [63:0] pixel, int segment, int k);
    bit [63:0] references [REFERENCES];
    for (int reference = 0; reference < reference_count; reference++)
      references[reference] = mem_word[segment][reference];
    return kth_distance(pixel, references, k, reference_count);
  endfunction

  function automatic void forget_word(int segment, int reference);
    mem_known[segment][reference] = '0;
  endfunction

  function automatic bit [31:0] segment_register(int segment);
    return {6'd0, cfg_k_minus_1[segment], 5'd0, cfg_threshold[segment]};
  endfunction

  function automatic void write_segment(int segment, bit [31:0] data, bit [3:0] strobe);
    if (strobe[0])
      cfg_threshold[segment][7:0] = data[7:0];
    if (strobe[1])
      cfg_threshold[segment][15:8] = data[15:8];
    if (strobe[2])
      cfg_threshold[segment][18:16] = data[18:16];
    if (strobe[3])
      cfg_k_minus_1[segment] = data[25:24];
  endfunction

  // SAMPLES AT THE RISING EDGE
  logic        smp_rst_n;
  logic        smp_aresetn;
  logic        smp_pix_valid;
  logic [63:0] smp_pix_data;
  logic [4:0]  smp_pix_seg;
  logic        smp_pix_ready;
  logic        smp_score_valid;
  logic [18:0] smp_score_dist;
  logic        smp_score_flag;
  logic [4:0]  smp_score_seg;
  logic        smp_awvalid;
  logic        smp_awready;
  logic [15:0] smp_awaddr;
  logic        smp_wvalid;
  logic        smp_wready;
  logic [31:0] smp_wdata;
  logic [3:0]  smp_wstrb;
  logic        smp_bvalid;
  logic        smp_bready;
  logic [1:0]  smp_bresp;
  logic        smp_arvalid;
  logic        smp_arready;
  logic [15:0] smp_araddr;
  logic        smp_rvalid;
  logic        smp_rready;
  logic [31:0] smp_rdata;
  logic [1:0]  smp_rresp;

  function automatic void sample();
    smp_rst_n = rst_n;
    smp_aresetn = s_axi_aresetn;
    smp_pix_valid = pix_valid;
    smp_pix_data = pix_data;
    smp_pix_seg = pix_seg;
    smp_pix_ready = pix_ready;
    smp_score_valid = score_valid;
    smp_score_dist = score_dist;
    smp_score_flag = score_flag;
    smp_score_seg = score_seg;
    smp_awvalid = s_axi_awvalid;
    smp_awready = s_axi_awready;
    smp_awaddr = s_axi_awaddr;
    smp_wvalid = s_axi_wvalid;
    smp_wready = s_axi_wready;
    smp_wdata = s_axi_wdata;
    smp_wstrb = s_axi_wstrb;
    smp_bvalid = s_axi_bvalid;
    smp_bready = s_axi_bready;
    smp_bresp = s_axi_bresp;
    smp_arvalid = s_axi_arvalid;
    smp_arready = s_axi_arready;
    smp_araddr = s_axi_araddr;
    smp_rvalid = s_axi_rvalid;
    smp_rready = s_axi_rready;
    smp_rdata = s_axi_rdata;
    smp_rresp = s_axi_rresp;
  endfunction

  // CORE OUTPUT CHECKS
  function automatic void check_core(int n);
    if (smp_pix_ready !== exp_pix_ready)
      fail("pix_ready", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_pix_ready, exp_pix_ready));
    // At the power-up reset the score outputs show the power-up state after edge l, and the core reset acts on
    // them from edge l+1 (pix_ready from edge l)
    if (power_up_edge == 0 || n - 1 < power_up_edge + 1)
      return;
    if (smp_score_valid !== exp_score_valid)
      fail("score_valid", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_score_valid, exp_score_valid));
    if (exp_score_valid && !exp_score_known) begin
      exp_score_dist = smp_score_dist;
      exp_score_flag = smp_score_flag;
      exp_score_known = !$isunknown({smp_score_dist, smp_score_flag});
    end else if (exp_score_known && (smp_score_dist !== exp_score_dist || smp_score_flag !== exp_score_flag)) begin
      fail(exp_score_valid ? "score value" : "score hold or reset value",
           $sformatf("after edge %0d dist %0d flag %b, expected dist %0d flag %b", n - 1, smp_score_dist,
                     smp_score_flag, exp_score_dist, exp_score_flag));
    end
    if (exp_seg_known && smp_score_seg !== exp_score_seg)
      fail(exp_score_valid ? "score segment" : "score_seg hold or reset value",
           $sformatf("after edge %0d is %0d, expected %0d", n - 1, smp_score_seg, exp_score_seg));
    if (smp_score_valid === 1'b1 && smp_score_flag === 1'b1) begin
      flag_edges.push_back(n - 1);
      flag_scores++;
      if (status_handshake == n - 1)
        flag_at_handshake++;
    end
    if (smp_score_valid === 1'b1) begin
      if (accept_edges.size() == 0) begin
        fail("score stream", $sformatf("score after edge %0d with no pixel in flight", n - 1));
      end else begin
        int latency = (n - 1) - accept_edges.pop_front();
        pixels_scored++;
        if (first_latency < 0)
          first_latency = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != first_latency || latency != LATENCY)
          fail("latency", $sformatf("score after edge %0d has latency %0d, first %0d, specified %0d", n - 1,
                                    latency, first_latency, LATENCY));
      end
    end
  endfunction

  // AXI OUTPUT CHECKS
  function automatic void check_axi_data(int n);
    if (!axi_data_known)
      return;
    if (smp_bresp !== exp_bresp)
      fail("bresp", $sformatf("after edge %0d is %0d, expected %0d", n - 1, smp_bresp, exp_bresp));
    if (smp_rresp !== exp_rresp)
      fail("rresp", $sformatf("after edge %0d is %0d, expected %0d", n - 1, smp_rresp, exp_rresp));
    if ((smp_rdata & exp_rdata_care) !== (exp_rdata & exp_rdata_care))
      fail("rdata", $sformatf("after edge %0d is %08h, expected %08h (mask %08h)", n - 1, smp_rdata, exp_rdata,
                              exp_rdata_care));
    if (exp_rdata_care != '1) begin
      exp_rdata = smp_rdata;
      exp_rdata_care = '1;
    end
  endfunction

  function automatic void check_axi_handshake_signals(int n);
    if (smp_awready !== exp_awready)
      fail("awready", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_awready, exp_awready));
    if (smp_wready !== exp_wready)
      fail("wready", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_wready, exp_wready));
    if (smp_arready !== exp_arready)
      fail("arready", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_arready, exp_arready));
    if (smp_bvalid !== exp_bvalid)
      fail("bvalid", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_bvalid, exp_bvalid));
    if (smp_rvalid !== exp_rvalid)
      fail("rvalid", $sformatf("after edge %0d is %b, expected %b", n - 1, smp_rvalid, exp_rvalid));
  endfunction

  // The response of a window access may rise at any aclk edge up to WINDOW_LIMIT clk edges after H, so the
  // monitor takes the edge from the pins and checks the rules that follow from it.
  function automatic void resolve_window_response(int edge_number);
    decoded_t target = decode(port_address);
    logic risen = port_write ? smp_bvalid : smp_rvalid;
    response_free = 1'b0;
    if (smp_awready !== 1'b0 || smp_wready !== 1'b0 || smp_arready !== 1'b0)
      fail("AXI ready", $sformatf("ready after edge %0d while a window access is outstanding", edge_number));
    if ((port_write ? smp_rvalid : smp_bvalid) !== 1'b0)
      fail("AXI response", $sformatf("wrong response channel after edge %0d", edge_number));
    if (risen === 1'b1) begin
      logic [1:0] response = port_write ? smp_bresp : smp_rresp;
      int latency = edge_number - port_handshake;
      window_responses++;
      if (latency < window_latency_min)
        window_latency_min = latency;
      if (latency > window_latency_max)
        window_latency_max = latency;
      if (port_forced && response === SLVERR) begin
        if (port_write)
          forget_word(target.segment, target.reference);
        else if (smp_rdata !== 32'd0)
          fail("rdata", $sformatf("SLVERR read after edge %0d returns %08h, not zero", edge_number, smp_rdata));
      end else if (response === OKAY) begin
        if (!port_write) begin
          bit [63:0] word = mem_word[target.segment][target.reference];
          bit [7:0] known = mem_known[target.segment][target.reference];
          bit [31:0] half = target.half ? word[63:32] : word[31:0];
          bit [3:0] half_known = target.half ? known[7:4] : known[3:0];
          bit [31:0] care = {{8{half_known[3]}}, {8{half_known[2]}}, {8{half_known[1]}}, {8{half_known[0]}}};
          if ((smp_rdata & care) !== (half & care))
            fail("window read data", $sformatf("segment %0d reference %0d half %0d reads %08h, expected %08h (mask %08h)",
                                               target.segment, target.reference, target.half, smp_rdata, half, care));
        end
      end else begin
        fail(port_write ? "bresp" : "rresp",
             $sformatf("window access after edge %0d answers %0d, expected %s", edge_number, response,
                       port_forced ? "SLVERR (core reset) or OKAY" : "OKAY"));
      end
      port_state = PORT_RESPONSE;
      if (port_write) begin
        exp_bvalid = 1'b1;
        exp_bresp = smp_bresp;
      end else begin
        exp_rvalid = 1'b1;
        exp_rresp = smp_rresp;
        exp_rdata = smp_rdata;
        exp_rdata_care = '1;
      end
      if (port_write)
        check_axi_data(edge_number + 1);
    end else if (risen === 1'b0) begin
      if (port_forced)
        fail("core reset", $sformatf("window access not ended with a response at aclk edge %0d", edge_number));
      else if (edge_number - port_handshake >= WINDOW_LIMIT)
        fail("window response time", $sformatf("no response %0d clk edges after H = %0d", edge_number - port_handshake,
                                               port_handshake));
      check_axi_data(edge_number + 1);
    end else begin
      fail("AXI response", $sformatf("valid unknown after edge %0d", edge_number));
    end
  endfunction

  function automatic void check_axi(int n);
    logic [40:0] outputs = {smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid, smp_bresp, smp_rresp,
                            smp_rdata};
    if (((n - 1) % 2) == 1) begin
      if (response_free) begin
        resolve_window_response(n - 1);
      end else begin
        check_axi_handshake_signals(n);
        check_axi_data(n);
      end
    end else if (n >= 3 && outputs !== axi_previous) begin
      fail("AXI outputs", $sformatf("changed after clk edge %0d, which is not an aclk edge (ready, valid, resp and data %h, before %h)",
                                    n - 1, outputs, axi_previous));
    end
    axi_previous = outputs;
  endfunction

  // REGISTER PORT MODEL, AT EVERY ACLK EDGE
  function automatic void respond_write(bit [1:0] response);
    port_state = PORT_RESPONSE;
    exp_bvalid = 1'b1;
    exp_bresp = response;
  endfunction

  function automatic void respond_read(bit [1:0] response, bit [31:0] data, bit [31:0] care);
    port_state = PORT_RESPONSE;
    exp_rvalid = 1'b1;
    exp_rresp = response;
    exp_rdata = data;
    exp_rdata_care = care;
  endfunction

  function automatic void lose_write();
    decoded_t target = decode(port_address);
    if (target.target == TARGET_WINDOW)
      forget_word(target.segment, target.reference);
    else if (target.target == TARGET_SEGMENT)
      cfg_known[target.segment] = 1'b0;
  endfunction

  // A STATUS read takes every unreported flagged score at its handshake edge H and carries them until the master
  // takes its data. The scores of edge H and later are left to the next read.
  function automatic void note_status_read(int n);
    status_handshake = n;
    if (core_in_reset_after(n - 1))
      return;
    flag_carried = flag_carried || flag_unreported;
    flag_unreported = 1'b0;
  endfunction

  // Pin-level check of a completed STATUS read: a read that returns FLAGGED = 1 takes every flagged score up to
  // edge H - 1 that no earlier completed read took, and there must be one; a read that returns 0 leaves none.
  function automatic void account_status_read(int n, int handshake, bit flagged);
    int taken = 0;
    if (handshake <= flag_cleared_edge)
      return;
    while (flag_edges.size() > 0 && flag_edges[0] <= handshake - 1) begin
      int phase = flag_edges.pop_front() - handshake;
      taken++;
      if (flag_phase_seen.exists(phase))
        flag_phase_seen[phase]++;
      else
        flag_phase_seen[phase] = 1;
    end
    if (flagged && taken == 0)
      fail("FLAGGED", $sformatf("STATUS read with H = %0d, taken at edge %0d, reports a flagged score that an earlier read reported, or none",
                                handshake, n));
    if (!flagged && taken > 0)
      fail("FLAGGED", $sformatf("STATUS read with H = %0d, taken at edge %0d, reads 0 and loses %0d flagged scores",
                                handshake, n, taken));
    if (flagged)
      flag_reports++;
  endfunction

  function automatic void execute_access(int n, bit core_busy);
    decoded_t target = decode(port_address);
    if (verbose)
      $display("edge %0d: %s handshake at %04h%s", n, port_write ? "write" : "read", port_address,
               port_write ? $sformatf(" data %08h strobe %b", port_data, port_strobe) : "");
    exp_awready = 1'b0;
    exp_wready = 1'b0;
    exp_arready = 1'b0;
    port_handshake = n;
    if (port_write) begin
      if (smp_awvalid !== 1'b1 || smp_wvalid !== 1'b1)
        fail("testbench", "write valid dropped before its handshake");
      case (target.target)
        TARGET_SEGMENT: begin
          write_segment(target.segment, port_data, port_strobe);
          respond_write(OKAY);
        end
        TARGET_WINDOW: begin
          if (core_busy) begin
            forget_word(target.segment, target.reference);
            respond_write(SLVERR);
          end else begin
            pending_write = 1'b1;
            pending_edge = n + 1;
            pending_target = target;
            pending_data = port_data;
            pending_strobe = port_strobe;
            port_state = PORT_WAIT;
          end
        end
        default: respond_write(SLVERR);
      endcase
    end else begin
      if (smp_arvalid !== 1'b1)
        fail("testbench", "read valid dropped before its handshake");
      case (target.target)
        TARGET_ID: respond_read(OKAY, ID_VALUE, '1);
        TARGET_STATUS: begin
          bit flagged = !core_in_reset_after(n - 1) && (flag_unreported || flag_carried);
          bit [31:0] care = !scores_known ? 32'h0 : (busy_known ? 32'hFFFF_FFFF : 32'hFFFE_FFFF);
          care[FLAGGED_BIT] = flag_known;
          respond_read(OKAY, {14'd0, flagged, busy_now, scores_count}, care);
          note_status_read(n);
        end
        TARGET_SEGMENT:
          respond_read(OKAY, segment_register(target.segment), cfg_known[target.segment] ? '1 : '0);
        TARGET_WINDOW: begin
          if (core_busy)
            respond_read(SLVERR, 32'd0, '1);
          else
            port_state = PORT_WAIT;
        end
        default: respond_read(SLVERR, 32'd0, '1);
      endcase
    end
  endfunction

  function automatic void port_edge(int n);
    bit ares_now = (smp_aresetn === 1'b1);
    bit logic_clear = !ares_at(n - 4);
    bit clear_known = (n - 4 >= 1);
    bit core_busy = !rst_at(n - 1) || !rst_at(n - 2) || !rst_at(n - 3);

    // events at the pins, for the drivers
    if (smp_awvalid === 1'b1 && smp_awready === 1'b1 && smp_wvalid === 1'b1 && smp_wready === 1'b1)
      mon_write_handshake = n;
    if (smp_arvalid === 1'b1 && smp_arready === 1'b1)
      mon_read_handshake = n;
    if (smp_bvalid === 1'b1 && smp_bready === 1'b1) begin
      mon_write_taken = n;
      mon_bresp = smp_bresp;
    end
    if (smp_rvalid === 1'b1 && smp_rready === 1'b1) begin
      mon_read_taken = n;
      mon_rresp = smp_rresp;
      mon_rdata = smp_rdata;
      if (verbose)
        $display("edge %0d: read response %0d data %08h", n, smp_rresp, smp_rdata);
    end

    // the master takes the data of a STATUS read, at this edge even when the reset is sampled at it
    if (port_state == PORT_RESPONSE && !port_write && decode(port_address).target == TARGET_STATUS &&
        smp_rvalid === 1'b1 && smp_rready === 1'b1) begin
      flag_carried = 1'b0;
      account_status_read(n, port_handshake, smp_rdata[FLAGGED_BIT] === 1'b1);
    end
    // a STATUS read handshaken on the reset's first sample gets no response, and carries its scores on
    if (!ares_now && port_state == PORT_READY && !port_write && decode(port_address).target == TARGET_STATUS)
      note_status_read(n);

    ares_seen[n % 64] = ares_now;
    indicator = !(ares_now && ares_at(n - 2));
    if (!ares_now) begin
      if ((port_state == PORT_READY || port_state == PORT_WAIT) && port_write)
        lose_write();
      port_state = PORT_RESET;
      response_free = 1'b0;
      exp_awready = 1'b0;
      exp_wready = 1'b0;
      exp_arready = 1'b0;
      exp_bvalid = 1'b0;
      exp_rvalid = 1'b0;
    end else if (port_state == PORT_RESET) begin
      exp_awready = 1'b0;
      exp_wready = 1'b0;
      exp_arready = 1'b0;
      exp_bvalid = 1'b0;
      exp_rvalid = 1'b0;
      if (logic_clear && ares_at(n - 2))
        port_state = PORT_IDLE;
    end else begin
      case (port_state)
        PORT_READY: execute_access(n, core_busy);
        PORT_WAIT: begin
          response_free = 1'b1;
          port_forced = core_busy;
        end
        PORT_RESPONSE: begin
          if ((port_write ? smp_bready : smp_rready) === 1'b1) begin
            port_state = PORT_IDLE;
            exp_bvalid = 1'b0;
            exp_rvalid = 1'b0;
          end
        end
        PORT_IDLE: begin
          if (!core_busy) begin
            if (smp_awvalid === 1'b1 && smp_wvalid === 1'b1) begin
              port_state = PORT_READY;
              port_write = 1'b1;
              port_address = smp_awaddr;
              port_data = smp_wdata;
              port_strobe = smp_wstrb;
              exp_awready = 1'b1;
              exp_wready = 1'b1;
            end else if (smp_arvalid === 1'b1) begin
              port_state = PORT_READY;
              port_write = 1'b0;
              port_address = smp_araddr;
              exp_arready = 1'b1;
            end
          end
        end
        default: ;
      endcase
    end

    if (logic_clear) begin
      exp_bresp = '0;
      exp_rresp = '0;
      exp_rdata = '0;
      exp_rdata_care = '1;
      if (clear_known)
        axi_data_known = 1'b1;
      for (int segment = 0; segment < segment_count; segment++) begin
        cfg_threshold[segment] = THRESHOLD_RESET;
        cfg_k_minus_1[segment] = 2'd0;
        cfg_known[segment] = clear_known;
      end
    end
  endfunction

  // CORE MODEL, AT EVERY CLK EDGE
  function automatic void core_edge(int n, bit indicator_before, bit outstanding_before);
    bit rst_now = rst_seen[n % 64];
    bit accepted = (smp_pix_valid === 1'b1) && (smp_pix_ready === 1'b1);
    bit logic_clear = !rst_at(n - 3);
    bit clear_known = (n - 3 >= 1);

    // scores due after the first edge that samples the reset are dropped
    if (!rst_at(n - 1)) begin
      pixels_dropped += score_queue.size();
      score_queue.delete();
      accept_edges.delete();
    end

    accepted_seen[n % 64] = accepted;
    if (accepted && verbose)
      $display("edge %0d: pixel accepted, segment %0d%s", n, smp_pix_seg, rst_now ? "" : " (dropped)");
    if (accepted) begin
      mon_accept_cycle = n;
      pixels_accepted++;
      if (rst_now) begin
        score_t entry;
        int segment = int'(smp_pix_seg);
        entry.due = n + LATENCY;
        entry.accepted = n;
        entry.segment = smp_pix_seg;
        entry.value_known = segment_known(segment);
        entry.distance = '0;
        entry.flag = 1'b0;
        if (entry.value_known) begin
          int unsigned value = model_distance(smp_pix_data, segment, int'(cfg_k_minus_1[segment]) + 1);
          entry.distance = 19'(value);
          entry.flag = value > int'(cfg_threshold[segment]);
        end else begin
          fail("testbench", $sformatf("pixel of segment %0d accepted at edge %0d while its references or k are unknown",
                                      segment, n));
        end
        mon_accept_dist = entry.distance;
        mon_accept_flag = entry.flag;
        mon_accept_known = entry.value_known;
        score_queue.push_back(entry);
        accept_edges.push_back(n);
      end else begin
        pixels_dropped++;
        mon_accept_known = 1'b0;
      end
      if (stretch_open) begin
        if (stretch_count == 0) begin
          stretch_first = n;
          stretch_first_time = $realtime;
        end
        stretch_last = n;
        stretch_last_time = $realtime;
        stretch_count++;
      end
    end

    // a window write applies to pixels accepted after H+1
    if (pending_write && n == pending_edge) begin
      bit [63:0] word = mem_word[pending_target.segment][pending_target.reference];
      bit [7:0] known = mem_known[pending_target.segment][pending_target.reference];
      for (int lane = 0; lane < 4; lane++) begin
        if (pending_strobe[lane]) begin
          word[32*pending_target.half + 8*lane +: 8] = pending_data[8*lane +: 8];
          known[4*pending_target.half + lane] = 1'b1;
        end
      end
      mem_word[pending_target.segment][pending_target.reference] = word;
      mem_known[pending_target.segment][pending_target.reference] = known;
      pending_write = 1'b0;
    end

    exp_pix_ready = rst_now && rst_at(n - 1) && rst_at(n - 2) && !indicator_before && !recent_acceptance(n) &&
                    !outstanding_before;

    // FLAGGED is cleared at every edge that follows an edge with the core in reset
    if (core_in_reset_after(n - 1)) begin
      flag_unreported = 1'b0;
      flag_carried = 1'b0;
      if (n - 1 >= 2)
        flag_known = 1'b1;
      flag_edges.delete();
      flag_cleared_edge = n;
    end

    if (score_queue.size() > 0 && score_queue[0].due == n) begin
      score_t entry = score_queue.pop_front();
      if (entry.flag)
        flag_unreported = 1'b1;
      exp_score_valid = 1'b1;
      exp_score_dist = entry.distance;
      exp_score_flag = entry.flag;
      exp_score_seg = entry.segment;
      exp_score_known = entry.value_known;
      exp_seg_known = 1'b1;
      scores_count = scores_count + 16'd1;
    end else begin
      exp_score_valid = 1'b0;
      if (logic_clear) begin
        exp_score_dist = '0;
        exp_score_flag = 1'b0;
        exp_score_seg = '0;
        if (clear_known) begin
          exp_score_known = 1'b1;
          exp_seg_known = 1'b1;
        end
      end
    end

    if (logic_clear) begin
      scores_count = '0;
      if (clear_known)
        scores_known = 1'b1;
    end
    busy_now = score_queue.size() > 0;
    if (logic_clear)
      busy_known = clear_known;
    else
      busy_known = rst_now && rst_at(n - 1) && rst_at(n - 2);
  endfunction

  // MONITOR
  always @(posedge clk) begin : monitor
    int n;
    bit indicator_before;
    bit outstanding_before;
    n = int'(cycle);
    sample();
    if (n >= 2) begin
      check_core(n);
      check_axi(n);
    end
    indicator_before = indicator;
    outstanding_before = (port_state == PORT_WAIT);
    rst_seen[n % 64] = (smp_rst_n === 1'b1);
    if (power_up_edge == 0 && !rst_seen[n % 64])
      power_up_edge = n;
    if (cycle[0])
      port_edge(n);
    core_edge(n, indicator_before, outstanding_before);
    if (errors >= max_errors && !abort_run) begin
      $display("stopping after %0d errors", errors);
      abort_run = 1'b1;
    end
  end

  // WATCHDOG AND ABORT

  initial begin : watchdog
    wait (cycle >= watchdog_cycles);
    fail("watchdog", $sformatf("test %s still running after %0d cycles", test_name, watchdog_cycles));
    abort_run = 1'b1;
  end

  initial begin : finisher
    wait (abort_run);
    finish_run();
  end

  task automatic stop_run();
    abort_run = 1'b1;
    forever
      tick();
  endtask

  // END OF RUN
  function automatic void finish_run();
    $display("summary: test %s, %0d cycles, %0d pixels accepted, %0d scored, %0d dropped, %0d window responses (latency %0d to %0d clk edges)",
             test_name, cycle, pixels_accepted, pixels_scored, pixels_dropped, window_responses,
             window_responses > 0 ? window_latency_min : 0, window_latency_max);
    if (first_latency >= 0) begin
      $display("latency from %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", first_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // DRIVERS
  task automatic tick();
    @(posedge clk);
    #(drive_ps * 1ps);
  endtask

  task automatic aclk_tick();
    do
      tick();
    while (!cycle[0]);
  endtask

  task automatic wait_until(int edge_number);
    while (int'(cycle) < edge_number)
      tick();
  endtask

  // pixel stream
  typedef struct {
    bit [63:0] data;
    bit [4:0]  segment;
    int        idle;
    bit        has_expected;
    bit [18:0] expected_dist;
    bit        expected_flag;
  } pixel_t;

  pixel_t pixel_queue [$];
  bit junk_when_stalled = 1'b0;
  int case_mismatches = 0;

  task automatic drive_pixel_junk(bit valid);
    pix_valid = valid;
    pix_data = {random32(), random32()};
    pix_seg = 5'(random32());
  endtask

  initial begin : pixel_driver
    bit active;
    int idle_left;
    pixel_t done;
    active = 1'b0;
    idle_left = 0;
    forever begin
      tick();
      if (active && mon_accept_cycle == int'(cycle)) begin
        done = pixel_queue.pop_front();
        if (done.has_expected && mon_accept_known &&
            (done.expected_dist != mon_accept_dist || done.expected_flag != mon_accept_flag)) begin
          case_mismatches++;
          fail("case file", $sformatf("pixel accepted at edge %0d: file expects dist %0d flag %b, bench scoring gives %0d %b",
                                      mon_accept_cycle, done.expected_dist, done.expected_flag, mon_accept_dist,
                                      mon_accept_flag));
        end
        active = 1'b0;
      end
      if (!active && pixel_queue.size() > 0) begin
        active = 1'b1;
        idle_left = pixel_queue[0].idle;
      end
      if (active && idle_left > 0) begin
        idle_left--;
        drive_pixel_junk(1'b0);
      end else if (active) begin
        if (junk_when_stalled && pix_ready !== 1'b1) begin
          drive_pixel_junk(1'b1);
        end else begin
          pix_valid = 1'b1;
          pix_data = pixel_queue[0].data;
          pix_seg = pixel_queue[0].segment;
        end
      end else begin
        drive_pixel_junk(1'b0);
      end
    end
  end

  function automatic void push_pixel(bit [63:0] data, int segment, int idle);
    pixel_t entry;
    entry.data = data;
    entry.segment = 5'(segment);
    entry.idle = idle;
    entry.has_expected = 1'b0;
    entry.expected_dist = '0;
    entry.expected_flag = 1'b0;
    pixel_queue.push_back(entry);
  endfunction

  task automatic wait_accept(output int edge_number);
    int waited = 0;
    do begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("pixel stream", "no pixel accepted for 2000 cycles");
        stop_run();
      end
    end while (mon_accept_cycle != int'(cycle));
    edge_number = int'(cycle);
  endtask

  task automatic wait_scored();
    int waited = 0;
    while (pixel_queue.size() > 0 || score_queue.size() > 0) begin
      tick();
      waited++;
      if (waited > 20000) begin
        fail("pixel stream", $sformatf("%0d pixels not accepted and %0d not scored", pixel_queue.size(),
                                       score_queue.size()));
        stop_run();
      end
    end
  endtask

  // register port master
  int response_stall_percent = 0;
  bit [1:0] last_bresp;
  bit [1:0] last_rresp;
  bit [31:0] last_rdata;

  initial begin : response_driver
    forever begin
      aclk_tick();
      s_axi_bready = !chance(response_stall_percent);
      s_axi_rready = !chance(response_stall_percent);
    end
  end

  task automatic axi_align();
    if (!(cycle[0] && clk))
      aclk_tick();
  endtask

  task automatic axi_wait(ref int event_edge, input string what);
    int waited = 0;
    do begin
      aclk_tick();
      waited++;
      if (waited > 500) begin
        fail("register port", $sformatf("%s did not happen within 500 aclk cycles", what));
        stop_run();
      end
    end while (event_edge != int'(cycle));
  endtask

  // Each direction has its own agent process, so that a read and a write can be offered at one edge, and the
  // tasks below only queue an access and wait for its end.
  typedef struct {
    bit [15:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } access_t;

  access_t write_requests [$];
  access_t read_requests [$];
  int writes_queued = 0;
  int writes_done = 0;
  int reads_queued = 0;
  int reads_done = 0;

  initial begin : write_agent
    access_t access;
    forever begin
      wait (write_requests.size() > 0);
      access = write_requests.pop_front();
      axi_align();
      s_axi_awaddr = access.address;
      s_axi_wdata = access.data;
      s_axi_wstrb = access.strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      axi_wait(mon_write_handshake, $sformatf("write handshake at %04h", access.address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_awaddr = 16'(random32());
      s_axi_wdata = random32();
      s_axi_wstrb = 4'(random32());
      axi_wait(mon_write_taken, $sformatf("write response at %04h", access.address));
      last_bresp = mon_bresp;
      writes_done++;
    end
  end

  initial begin : read_agent
    access_t access;
    forever begin
      wait (read_requests.size() > 0);
      access = read_requests.pop_front();
      axi_align();
      s_axi_araddr = access.address;
      s_axi_arvalid = 1'b1;
      axi_wait(mon_read_handshake, $sformatf("read handshake at %04h", access.address));
      s_axi_arvalid = 1'b0;
      s_axi_araddr = 16'(random32());
      axi_wait(mon_read_taken, $sformatf("read response at %04h", access.address));
      last_rresp = mon_rresp;
      last_rdata = mon_rdata;
      reads_done++;
    end
  end

  task automatic axi_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int ticket;
    access_t access;
    access.address = address;
    access.data = data;
    access.strobe = strobe;
    writes_queued++;
    ticket = writes_queued;
    write_requests.push_back(access);
    wait (writes_done >= ticket);
  endtask

  task automatic axi_read(bit [15:0] address);
    int ticket;
    access_t access;
    access.address = address;
    access.data = '0;
    access.strobe = '0;
    reads_queued++;
    ticket = reads_queued;
    read_requests.push_back(access);
    wait (reads_done >= ticket);
  endtask

  // the monitor checks every response, and this reports where a test expected otherwise
  task automatic expect_response(string what, bit [1:0] got, bit [1:0] expected);
    if (got != expected)
      fail("register port", $sformatf("%s answered %0d, expected %0d", what, got, expected));
  endtask

  // STIMULUS
  bit [63:0] plan_word [SEGMENTS][REFERENCES];

  function automatic bit [63:0] random_word();
    return {random32(), random32()};
  endfunction

  function automatic bit [63:0] fill_word(bit [7:0] value);
    return {8{value}};
  endfunction

  function automatic bit [63:0] near_word(bit [63:0] base, int spread);
    bit [63:0] word;
    for (int channel = 0; channel < channel_count; channel++) begin
      int value = int'($signed(base[8*channel +: 8])) + random_range(-spread, spread);
      if (value > 127)
        value = 127;
      if (value < -128)
        value = -128;
      word[8*channel +: 8] = 8'(value);
    end
    return word;
  endfunction

  // random references with equal values inside a group and across groups, for the sorter's and the merge's ties
  function automatic void plan_segment(int segment);
    for (int reference = 0; reference < reference_count; reference++)
      plan_word[segment][reference] = random_word();
    for (int copy = 0; copy < 4; copy++) begin
      int reference = random_range(0, REFERENCES - 2);
      plan_word[segment][reference + 1] = plan_word[segment][reference];
      reference = random_range(0, REFERENCES - 9);
      plan_word[segment][reference + 8] = plan_word[segment][reference];
    end
  endfunction

  // random pixels, pixels near or equal to a reference, and pixels near both corners of the range
  function automatic bit [63:0] pixel_for(int segment);
    int choice = random_range(0, 99);
    bit [63:0] base = plan_word[segment][random_range(0, reference_count - 1)];
    if (choice < 50)
      return random_word();
    if (choice >= 85)
      base = fill_word(choice < 92 ? 8'h80 : 8'h7F);
    return near_word(base, (choice < 75 || choice >= 85) ? random_range(1, 6) : 0);
  endfunction

  task automatic load_segment(int segment);
    for (int reference = 0; reference < reference_count; reference++) begin
      axi_write(window_address(segment, reference, 0), plan_word[segment][reference][31:0]);
      axi_write(window_address(segment, reference, 1), plan_word[segment][reference][63:32]);
    end
  endtask

  task automatic configure(int segment, int k, bit [18:0] threshold);
    axi_write(segment_address(segment), segment_value(k, threshold));
  endtask

  function automatic int unsigned predict(bit [63:0] pixel, int segment);
    return model_distance(pixel, segment, int'(cfg_k_minus_1[segment]) + 1);
  endfunction

  // median prediction of some pixels, so that about half of the flags are set
  function automatic bit [18:0] median_threshold(int segment, int k);
    int unsigned values [$];
    for (int index = 0; index < median_samples; index++)
      values.push_back(model_distance(pixel_for(segment), segment, k));
    values.sort();
    return 19'(values[median_samples / 2]);
  endfunction

  task automatic start_of_run();
    // both resets for several cycles, released apart
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_until(9);
    s_axi_aresetn = 1'b1;
    wait_until(10);
    rst_n = 1'b1;
    wait_until(16);
  endtask

  task automatic check_id();
    axi_read(ID_ADDRESS);
    expect_response("ID read", last_rresp, OKAY);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int segment_a = 1;
    int segment_b = 26;
    int count = 1040;
    real cycles_per_pixel;
    watchdog_cycles = 40000;

    check_id();
    $display("FIGURE lanes %0d", last_rdata[15:8]);

    plan_segment(segment_a);
    plan_segment(segment_b);
    load_segment(segment_a);
    load_segment(segment_b);
    configure(segment_a, 3, median_threshold(segment_a, 3));
    configure(segment_b, 4, median_threshold(segment_b, 4));

    // back to back, pix_valid high throughout
    stretch_open = 1'b1;
    for (int index = 0; index < count; index++) begin
      int segment = chance(50) ? segment_a : segment_b;
      push_pixel(pixel_for(segment), segment, 0);
    end

    // STATUS during the stretch, past 1,024 scores
    while (pixel_queue.size() > 0) begin
      axi_read(STATUS_ADDRESS);
      repeat (random_range(20, 120))
        tick();
    end
    wait_scored();
    stretch_open = 1'b0;

    if (stretch_count != count) begin
      fail("workload", $sformatf("%0d of %0d pixels accepted in the stretch", stretch_count, count));
    end else begin
      cycles_per_pixel = real'(stretch_last - stretch_first) / real'(count - 1);
      if ((stretch_last - stretch_first) % (count - 1) == 0)
        $display("FIGURE cycles_per_pixel %0d", (stretch_last - stretch_first) / (count - 1));
      else
        $display("FIGURE cycles_per_pixel %0.3f", cycles_per_pixel);
      $display("FIGURE workload_start_ns %0.3f", stretch_first_time);
      $display("FIGURE workload_end_ns %0.3f", stretch_last_time);
    end

    axi_read(STATUS_ADDRESS);
  endtask

  // TEST: RANDOM GAPS AND REGISTER TRAFFIC
  task automatic random_access(int segments [8]);
    int choice = random_range(0, 99);
    int segment = segments[random_range(0, 7)];
    if (choice < 30) begin
      bit [3:0] strobe = chance(70) ? 4'hF : 4'(random32());
      axi_write(segment_address(segment), segment_value(random_range(1, 4), chance(20) ? 19'(random32()) :
                median_threshold(segment, 2)) | (random32() & 32'hFCF8_0000), strobe);
    end else if (choice < 42) begin
      axi_read(segment_address(random_range(0, SEGMENTS - 1)));
    end else if (choice < 52) begin
      axi_read(STATUS_ADDRESS);
    end else if (choice < 56) begin
      axi_read(ID_ADDRESS);
    end else if (choice < 72) begin
      axi_read(window_address(segment, random_range(0, REFERENCES - 1), random_range(0, 1)));
    end else if (choice < 90) begin
      int reference = random_range(0, REFERENCES - 1);
      axi_write(window_address(segment, reference, random_range(0, 1)), random32(),
                chance(60) ? 4'hF : 4'(random32()));
    end else begin
      bit [15:0] address = 16'(random32());
      if (decode(address).target != TARGET_NONE)
        address[1:0] = 2'(random_range(1, 3));
      if (chance(50))
        axi_write(address, random32(), 4'(random32()));
      else
        axi_read(address);
    end
  endtask

  // The segments of the first two seeds complete, with the other runs, the set of segments that are scored.
  task automatic test_gaps();
    int segments [8];
    int count = 360;
    watchdog_cycles = 100000;
    if (seed == 1)
      segments = '{0, 31, 4, 10, 15, 23, 2, 25};
    else if (seed == 2)
      segments = '{0, 31, 6, 14, 19, 28, 5, 16};
    else
      for (int index = 0; index < 8; index++)
        segments[index] = 4 * index + random_range(0, 3);
    for (int index = 0; index < 8; index++) begin
      plan_segment(segments[index]);
      load_segment(segments[index]);
      configure(segments[index], random_range(1, 4), median_threshold(segments[index], 2));
    end
    check_id();

    response_stall_percent = 25;
    for (int index = 0; index < count; index++) begin
      int segment = segments[random_range(0, 7)];
      int idle = chance(45) ? 0 : (chance(60) ? random_range(1, 7) : random_range(8, 24));
      push_pixel(pixel_for(segment), segment, idle);
    end
    fork
      begin
        while (pixel_queue.size() > 0) begin
          repeat (random_range(0, 20))
            tick();
          junk_when_stalled = chance(50);
        end
      end
      begin
        while (pixel_queue.size() > 0) begin
          random_access(segments);
          repeat (random_range(0, 12))
            aclk_tick();
        end
      end
    join
    wait_scored();
    response_stall_percent = 0;
    axi_read(STATUS_ADDRESS);
  endtask

  // TEST: REGISTER PORT
  task automatic test_registers();
    bit [15:0] invalid [10];
    bit [15:0] walk_base [4] = '{ID_ADDRESS, STATUS_ADDRESS, 16'h0150, 16'h8008};
    int address_bits = 16;
    bit [31:0] values [SEGMENTS];
    int segment;
    watchdog_cycles = 40000;

    // identification and status at rest
    check_id();
    axi_read(STATUS_ADDRESS);
    expect_response("STATUS read", last_rresp, OKAY);

    // every SEGMENT register at its reset value
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));

    // fields, ignored bits and strobes
    for (int pick = 0; pick < 5; pick++) begin
      segment = pick == 0 ? 0 : (pick == 1 ? SEGMENTS - 1 : random_range(1, SEGMENTS - 2));
      axi_write(segment_address(segment), 32'hFFFF_FFFF);
      axi_read(segment_address(segment));
      for (int lane = 0; lane < 4; lane++) begin
        axi_write(segment_address(segment), 32'h0000_0000, 4'(1 << lane));
        axi_read(segment_address(segment));
      end
      axi_write(segment_address(segment), random32(), 4'h0);
      axi_read(segment_address(segment));
      axi_write(segment_address(segment), random32(), 4'(random32()));
      axi_read(segment_address(segment));
    end

    // every SEGMENT register with a value of its own, written upwards and then downwards, so that a write
    // that also reaches another register shows in either order, then each byte lane left out once
    for (segment = 0; segment < segment_count; segment++) begin
      values[segment] = random32();
      axi_write(segment_address(segment), values[segment]);
    end
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));
    for (segment = segment_count - 1; segment >= 0; segment--)
      axi_write(segment_address(segment), ~values[segment]);
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));
    for (segment = 0; segment < segment_count; segment++)
      axi_write(segment_address(segment), random32(), 4'b0101);
    for (segment = segment_count - 1; segment >= 0; segment--)
      axi_write(segment_address(segment), random32(), 4'b1010);
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));

    // unaligned accesses to every SEGMENT register
    for (segment = 0; segment < segment_count; segment++) begin
      axi_write(segment_address(segment) + 16'(1 + segment % 3), random32());
      axi_read(segment_address(segment) + 16'(1 + (segment + 1) % 3));
    end
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));

    // one address bit flipped at a time around each register
    foreach (walk_base[base]) begin
      for (int bit_index = 0; bit_index < address_bits; bit_index++) begin
        axi_read(walk_base[base] ^ 16'(1 << bit_index));
        if (decode(walk_base[base] ^ 16'(1 << bit_index)).target != TARGET_WINDOW)
          axi_write(walk_base[base] ^ 16'(1 << bit_index), random32());
      end
    end
    for (segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));

    // read-only registers
    axi_write(ID_ADDRESS, 32'h0000_0000);
    expect_response("write to ID", last_bresp, SLVERR);
    axi_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_response("write to STATUS", last_bresp, SLVERR);
    check_id();
    axi_read(STATUS_ADDRESS);

    // unaligned and unmapped addresses
    axi_write(segment_address(3), segment_value(2, 19'h12345));
    for (int offset = 1; offset < 4; offset++) begin
      axi_write(segment_address(3) + 16'(offset), 32'hFFFF_FFFF);
      expect_response("unaligned write", last_bresp, SLVERR);
      axi_read(segment_address(3) + 16'(offset));
      expect_response("unaligned read", last_rresp, SLVERR);
      axi_read(ID_ADDRESS + 16'(offset));
      axi_write(window_address(4, 9, 1) + 16'(offset), 32'hFFFF_FFFF);
      axi_read(window_address(4, 9, 0) + 16'(offset));
    end
    axi_read(segment_address(3));
    invalid = '{16'h0008, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200, 16'h4000, 16'h7FFC, 16'hC000, 16'hE104, 16'hFFFC};
    foreach (invalid[index]) begin
      axi_write(invalid[index], 32'hFFFF_FFFF);
      expect_response("unmapped write", last_bresp, SLVERR);
      axi_read(invalid[index]);
      expect_response("unmapped read", last_rresp, SLVERR);
    end

    // window halves and strobes
    axi_write(window_address(4, 9, 0), 32'h0403_0201);
    axi_write(window_address(4, 9, 1), 32'h0807_0605);
    axi_read(window_address(4, 9, 0));
    axi_read(window_address(4, 9, 1));
    axi_write(window_address(4, 9, 0), 32'hA1B2_C3D4);            // low word alone, high half kept
    axi_read(window_address(4, 9, 1));
    axi_read(window_address(4, 9, 0));
    axi_write(window_address(4, 9, 1), 32'hEEDD_CCBB, 4'b0101);
    axi_read(window_address(4, 9, 1));
    axi_read(window_address(4, 9, 0));
    axi_write(window_address(4, 9, 0), 32'h5566_7788, 4'b1000);
    axi_read(window_address(4, 9, 0));
    // one reference in every SRAM, both halves
    for (int reference = 8; reference < 16; reference++) begin
      axi_write(window_address(4, reference, 0), random32());
      axi_write(window_address(4, reference, 1), random32());
      axi_read(window_address(4, reference, 0));
      axi_read(window_address(4, reference, 1));
      axi_write(window_address(4, reference, 0), ~last_rdata);
      axi_read(window_address(4, reference, 0));
    end
    for (int index = 0; index < 12; index++) begin
      int reference = random_range(0, REFERENCES - 1);
      axi_write(window_address(4, reference, 0), random32());
      axi_write(window_address(4, reference, 1), random32());
      axi_write(window_address(4, reference, random_range(0, 1)), random32(), 4'(random32()));
      axi_read(window_address(4, reference, 0));
      axi_read(window_address(4, reference, 1));
    end

    // both ends of the window
    axi_write(window_address(0, 0, 0), 32'h1122_3344);
    axi_write(window_address(0, 0, 1), 32'h5566_7788);
    axi_write(window_address(SEGMENTS - 1, REFERENCES - 1, 0), 32'h99AA_BBCC);
    axi_write(window_address(SEGMENTS - 1, REFERENCES - 1, 1), 32'hDDEE_FF00);
    axi_read(16'hBFFC);
    axi_read(16'hBFF8);
    axi_read(16'h8000);
    axi_read(16'h8004);

    // a read and a write of one window word offered together: the write is served first
    fork
      axi_write(window_address(4, 9, 0), 32'h1357_9BDF);
      axi_read(window_address(4, 9, 0));
    join
    fork
      axi_write(segment_address(7), segment_value(3, 19'h0ABCD));
      axi_read(segment_address(7));
    join

    // a write address without its data waits, and the read offered beside it goes first
    axi_align();
    s_axi_awaddr = segment_address(8);
    s_axi_awvalid = 1'b1;
    s_axi_araddr = segment_address(8);
    s_axi_arvalid = 1'b1;
    axi_wait(mon_read_handshake, "read beside a lone write address");
    s_axi_arvalid = 1'b0;
    axi_wait(mon_read_taken, "read response beside a lone write address");
    repeat (3)
      aclk_tick();
    s_axi_wdata = segment_value(4, 19'h00042);
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    axi_wait(mon_write_handshake, "write handshake after late data");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_wait(mon_write_taken, "write response after late data");
    axi_read(segment_address(8));

    // responses held while the master stalls
    response_stall_percent = 70;
    for (int index = 0; index < 20; index++) begin
      segment = random_range(0, SEGMENTS - 1);
      if (chance(50))
        axi_write(segment_address(segment), random32(), 4'(random32()));
      else
        axi_read(segment_address(segment));
      axi_read(window_address(4, 9, random_range(0, 1)));
    end
    response_stall_percent = 0;

    // a new access offered at the edge where the last response is taken
    axi_align();
    s_axi_araddr = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    axi_wait(mon_read_handshake, "read handshake");
    s_axi_araddr = segment_address(7);
    axi_wait(mon_read_handshake, "second read handshake");
    s_axi_arvalid = 1'b0;
    axi_wait(mon_read_taken, "second read response");
  endtask

  // TEST: ACCESSES DURING TRAFFIC
  // Pixels equal to P meet reference 0 of the segment, whose low half toggles between P's and another, so each
  // score shows whether the pixel saw the old or the new reference.
  task automatic test_traffic();
    int segment = 13;
    int other_segment = 29;
    bit [63:0] target = random_word();
    bit [63:0] other = random_word();
    bit toggle = 1'b0;
    int count = 200;
    watchdog_cycles = 60000;

    plan_segment(segment);
    plan_word[segment][0] = {target[63:32], other[31:0]};
    load_segment(segment);
    configure(segment, 1, 19'd0);
    plan_segment(other_segment);
    load_segment(other_segment);
    configure(other_segment, 2, median_threshold(other_segment, 2));

    for (int index = 0; index < count; index++) begin
      int idle = chance(80) ? 0 : random_range(1, 12);
      if (chance(85))
        push_pixel(target, segment, idle);
      else
        push_pixel(pixel_for(other_segment), other_segment, idle);
    end
    while (pixel_queue.size() > 0) begin
      int choice = random_range(0, 99);
      repeat (random_range(0, 9))
        tick();
      if (choice < 45) begin
        toggle = !toggle;
        axi_write(window_address(segment, 0, 0), toggle ? target[31:0] : other[31:0],
                  chance(80) ? 4'hF : 4'(random32()));
      end else if (choice < 55) begin
        axi_read(window_address(segment, random_range(0, 1), random_range(0, 1)));
      end else if (choice < 70) begin
        axi_write(segment_address(segment), segment_value(random_range(1, 2), chance(50) ? 19'd0 : 19'h7FFFF));
      end else if (choice < 80) begin
        axi_write(segment_address(other_segment), segment_value(random_range(1, 4), median_threshold(other_segment, 2)));
      end else begin
        axi_read(STATUS_ADDRESS);
      end
    end
    wait_scored();

    // STATUS at every phase of a sparse stream
    for (int index = 0; index < 24; index++) begin
      int accepted;
      push_pixel(target, segment, 0);
      wait_accept(accepted);
      repeat (index % 20)
        tick();
      axi_read(STATUS_ADDRESS);
    end
    wait_scored();
    axi_read(STATUS_ADDRESS);
    flagged_phases();
  endtask

  // TEST: THRESHOLDS, k AND TIES
  // In every group of a tie segment two lanes hold one reference, a different pair of lanes in each group, and
  // pixels near that reference make the pair the two nearest neighbours.
  bit [2:0] tie_lane [SEGMENTS][GROUPS];

  function automatic void plan_ties(int segment, int first_pair);
    for (int group = 0; group < GROUPS; group++) begin
      int pair = (first_pair + group) % 28;
      int lane_a = 0;
      int lane_b = 1;
      for (int index = 0; index < pair; index++) begin
        lane_b++;
        if (lane_b == 8) begin
          lane_a++;
          lane_b = lane_a + 1;
        end
      end
      tie_lane[segment][group] = 3'(lane_a);
      plan_word[segment][8 * group + lane_b] = plan_word[segment][8 * group + lane_a];
    end
  endfunction

  function automatic bit [63:0] tie_pixel(int segment);
    int group = random_range(0, GROUPS - 1);
    return near_word(plan_word[segment][8 * group + int'(tie_lane[segment][group])], 3);
  endfunction

  task automatic test_thresholds();
    int segments [5] = '{0, SEGMENTS - 1, 17, 7, 24};
    watchdog_cycles = 60000;
    foreach (segments[index])
      plan_segment(segments[index]);
    plan_ties(17, 0);
    plan_ties(7, 8);
    plan_ties(24, 16);
    plan_ties(0, 24);
    // segment 0: six equal references across groups, so that the four nearest are equal
    for (int reference = 0; reference < reference_count; reference++)
      if (reference inside {11, 19, 20, 21, 40})
        plan_word[0][reference] = plan_word[0][3];
    // segment 31: many equal references, and the far corner of the range
    for (int reference = 0; reference < reference_count; reference++) begin
      if (reference % 3 == 0)
        plan_word[SEGMENTS - 1][reference] = fill_word(8'h7F);
      else if (reference % 3 == 1)
        plan_word[SEGMENTS - 1][reference] = plan_word[SEGMENTS - 1][reference - 1] ^ 64'h0000_0000_0000_0001;
    end
    foreach (segments[index])
      load_segment(segments[index]);

    // thresholds one below, equal to and one above the score, for every k
    for (int k = 1; k <= 4; k++) begin
      foreach (segments[index]) begin
        int segment = segments[index];
        for (int trial = 0; trial < 6; trial++) begin
          bit [63:0] pixel;
          int unsigned score;
          int offset = (trial % 3) - 1;
          if (trial == 0)
            pixel = fill_word(8'h80);
          else if (trial == 1 && segment == 0)
            pixel = near_word(plan_word[0][3], 2);
          else if (trial < 4 && segment != SEGMENTS - 1)
            pixel = tie_pixel(segment);
          else
            pixel = pixel_for(segment);
          configure(segment, k, 19'h7FFFF);
          score = predict(pixel, segment);
          if (int'(score) + offset >= 0 && int'(score) + offset <= 19'h7FFFF)
            configure(segment, k, 19'(int'(score) + offset));
          push_pixel(pixel, segment, 0);
          while (pixel_queue.size() > 0)
            tick();
        end
      end
    end

    // the largest distance against the largest thresholds
    for (int reference = 0; reference < reference_count; reference++) begin
      axi_write(window_address(17, reference, 0), 32'h7F7F_7F7F);
      axi_write(window_address(17, reference, 1), 32'h7F7F_7F7F);
    end
    configure(17, 4, 19'h7FFFF);
    push_pixel(fill_word(8'h80), 17, 0);
    wait_scored();
    configure(17, 2, 19'd520199);
    push_pixel(fill_word(8'h80), 17, 0);
    wait_scored();
    configure(17, 1, 19'd520200);
    push_pixel(fill_word(8'h80), 17, 0);
    push_pixel(fill_word(8'h7F), 17, 0);
    wait_scored();
  endtask

  // TEST: EVERY SEGMENT'S k AND THRESHOLD
  // Each segment gets a corner pixel, four near references at planned distances and 60 far ones beyond
  // 460,800. Over the six distance patterns every threshold bit decides a flag at every k, with the threshold
  // equal to the score and one below it. The near references sit in the first block of eight, in the last, in
  // middle blocks, or split between an end block and the middle, so that the k-th value reaches the final
  // compare both from the merge list and from the group, whichever block is scored last. The other segments
  // hold k = 4 and a nonzero threshold meanwhile, so a lookup that mixes in another segment's values shows.
  int unsigned distance_pattern [6][4] = '{
    '{32'h00001, 32'h3FFFF, 32'h40000, 32'h40001},
    '{32'h00000, 32'h00001, 32'h3FFFF, 32'h40000},
    '{32'h3FFFF, 32'h40001, 32'h5FFFF, 32'h6FFFF},
    '{32'h40000, 32'h40001, 32'h5FFFF, 32'h6FFFF},
    '{32'h00001, 32'h5FFFF, 32'h6FFFF, 32'h70000},
    '{32'h00001, 32'h3FFFF, 32'h40001, 32'h40002}
  };
  bit [63:0] sweep_pixel [SEGMENTS];
  int unsigned sweep_distance [SEGMENTS][4];

  function automatic bit [63:0] reference_at(bit [63:0] pixel, bit [63:0] differences);
    bit [63:0] word;
    for (int channel = 0; channel < channel_count; channel++) begin
      if (pixel[8*channel +: 8] == 8'h80)
        word[8*channel +: 8] = differences[8*channel +: 8] ^ 8'h80;
      else
        word[8*channel +: 8] = 8'h7F - differences[8*channel +: 8];
    end
    return word;
  endfunction

  function automatic int near_position(int segment, int rank, int lane_order [8]);
    case (segment < 18 ? segment / 6 : 3)
      0: return 8 * (GROUPS - 1) + lane_order[rank];
      1: return lane_order[rank];
      2: return 8 * (1 + rank + (segment % 3)) + lane_order[rank];
      default: begin
        if ((rank + segment) % 4 < segment % 5)
          return 8 * (segment % 2 == 0 ? GROUPS - 1 : 0) + lane_order[rank];
        return 8 * (1 + (rank + segment) % 6) + lane_order[rank];
      end
    endcase
  endfunction

  function automatic void plan_sweep(int segment);
    int lane_order [8];
    bit [63:0] differences;
    bit found;
    for (int channel = 0; channel < channel_count; channel++)
      sweep_pixel[segment][8*channel +: 8] = chance(50) ? 8'h80 : 8'h7F;
    for (int reference = 0; reference < reference_count; reference++) begin
      for (int channel = 0; channel < channel_count; channel++)
        differences[8*channel +: 8] = 8'(random_range(240, 255));
      plan_word[segment][reference] = reference_at(sweep_pixel[segment], differences);
    end

    // lanes in a random order
    for (int lane = 0; lane < LANES; lane++)
      lane_order[lane] = lane;
    for (int lane = LANES - 1; lane > 0; lane--) begin
      int other = random_range(0, lane);
      int held = lane_order[lane];
      lane_order[lane] = lane_order[other];
      lane_order[other] = held;
    end

    for (int rank = 0; rank < 4; rank++) begin
      sweep_distance[segment][rank] = distance_pattern[segment % 6][rank];
      differences = differences_for(sweep_distance[segment][rank], found);
      if (!found)
        fail("testbench", $sformatf("no reference at distance %0d", sweep_distance[segment][rank]));
      plan_word[segment][near_position(segment, rank, lane_order)] = reference_at(sweep_pixel[segment], differences);
    end
  endfunction

  task automatic test_segments();
    watchdog_cycles = 90000;
    for (int segment = 0; segment < segment_count; segment++) begin
      plan_sweep(segment);
      load_segment(segment);
      configure(segment, 4, 19'(random_range(1, 19'h7FFFF)));
    end
    check_id();

    for (int segment = 0; segment < segment_count; segment++) begin
      for (int k = 1; k <= 4; k++) begin
        int unsigned score = model_distance(sweep_pixel[segment], segment, k);
        if (score != sweep_distance[segment][k - 1])
          fail("testbench", $sformatf("segment %0d k %0d scores %0d, planned %0d", segment, k, score,
                                      sweep_distance[segment][k - 1]));
        for (int below = 0; below <= (score > 0 ? 1 : 0); below++) begin
          configure(segment, k, 19'(score - below));
          push_pixel(sweep_pixel[segment], segment, 0);
          while (pixel_queue.size() > 0)
            tick();
        end
      end
    end
    wait_scored();
    axi_read(STATUS_ADDRESS);
  endtask

  // TEST: CORE RESET
  // Window writes in these tests go to segment 30, which no pixel uses, because a write that a reset ends
  // may or may not reach the memory.
  int background = 0;

  task automatic wait_background();
    int waited = 0;
    while (background > 0) begin
      tick();
      waited++;
      if (waited > 2000) begin
        fail("testbench", "background access did not finish");
        stop_run();
      end
    end
  endtask

  // the next acceptances fall on edges of the given parity
  task automatic align_stream(int parity, output int accepted);
    wait_accept(accepted);
    #(1ps);
    if (accepted % 2 != parity) begin
      pixel_queue[1].idle = GROUPS;
      wait_accept(accepted);
      wait_accept(accepted);
    end
  endtask

  // waits until the given ready output is high just after an edge
  task automatic wait_ready(bit write);
    int waited = 0;
    while ((write ? s_axi_awready : s_axi_arready) !== 1'b1) begin
      tick();
      waited++;
      if (waited > 1000) begin
        fail("register port", $sformatf("%s not seen within 1000 cycles", write ? "awready" : "arready"));
        stop_run();
      end
    end
  endtask

  task automatic expect_edge(string what, int seen, int expected);
    if (seen != expected)
      fail("testbench", $sformatf("%s at edge %0d, intended %0d", what, seen, expected));
  endtask

  task automatic push_stream(int count, int segment_a, int segment_b);
    for (int index = 0; index < count; index++) begin
      int segment = chance(50) ? segment_a : segment_b;
      push_pixel(pixel_for(segment), segment, 0);
    end
  endtask

  task automatic test_core_reset();
    int segment_a = 8;
    int segment_b = 21;
    int accepted;
    int first;
    watchdog_cycles = 60000;

    plan_segment(segment_a);
    plan_segment(segment_b);
    load_segment(segment_a);
    load_segment(segment_b);
    configure(segment_a, 2, median_threshold(segment_a, 2));
    configure(segment_b, 4, median_threshold(segment_b, 4));
    configure(9, 3, 19'h01234);
    configure(SEGMENTS - 1, 4, 19'h00FFF);

    // 1: a window write in flight and a pixel transfer at edge l, then a pixel and an access at once after
    push_stream(60, segment_a, segment_b);
    align_stream(0, accepted);
    wait_until(accepted + 3);
    background++;
    fork
      begin
        axi_write(window_address(30, 10, 1), random32());
        expect_response("window write ended by the core reset", last_bresp, SLVERR);
        background--;
      end
    join_none
    wait_until(accepted + 7);
    rst_n = 1'b0;
    wait_until(accepted + 8);
    expect_edge("pixel transfer on the first reset sample", mon_accept_cycle, accepted + 8);
    expect_edge("window write handshake", mon_write_handshake, accepted + 7);
    wait_until(accepted + 13);
    rst_n = 1'b1;
    background++;
    fork
      begin
        axi_read(segment_address(9));
        background--;
      end
    join_none
    wait_background();
    axi_read(STATUS_ADDRESS);
    axi_read(segment_address(segment_a));
    axi_read(segment_address(SEGMENTS - 1));
    repeat (5)
      wait_accept(accepted);
    axi_read(STATUS_ADDRESS);

    // 2: one cycle of reset, fifteen edges after an acceptance: the score falls on the first sampled edge and leaves
    push_stream(20, segment_a, segment_b);
    wait_accept(accepted);
    wait_until(accepted + 14);
    rst_n = 1'b0;
    tick();
    rst_n = 1'b1;
    axi_read(STATUS_ADDRESS);
    repeat (3)
      wait_accept(accepted);

    // 3: a window read waiting behind a pixel when the reset arrives
    push_stream(20, segment_a, segment_b);
    align_stream(0, accepted);
    wait_until(accepted + 3);
    background++;
    fork
      begin
        axi_read(window_address(segment_b, 3, 0));
        expect_response("window read ended by the core reset", last_rresp, SLVERR);
        background--;
      end
    join_none
    wait_until(accepted + 8);
    rst_n = 1'b0;
    wait_until(accepted + 11);
    rst_n = 1'b1;
    wait_background();
    expect_edge("window read handshake", mon_read_handshake, accepted + 7);
    axi_read(window_address(segment_b, 3, 0));
    axi_read(STATUS_ADDRESS);

    // 4: a register read and a window write whose handshakes fall on the first aclk edge of the reset
    push_stream(30, segment_a, segment_b);
    repeat (2)
      wait_accept(accepted);
    background++;
    fork
      begin
        axi_read(segment_address(9));
        expect_response("register read on the first reset edge", last_rresp, OKAY);
        background--;
      end
    join_none
    aclk_tick();
    wait_ready(1'b0);
    rst_n = 1'b0;
    repeat (2)
      tick();
    rst_n = 1'b1;
    wait_background();
    repeat (2)
      wait_accept(accepted);
    background++;
    fork
      begin
        axi_write(window_address(30, 11, 0), random32());
        expect_response("window write on the first reset edge", last_bresp, SLVERR);
        background--;
      end
    join_none
    aclk_tick();
    wait_ready(1'b1);
    rst_n = 1'b0;
    repeat (3)
      tick();
    rst_n = 1'b1;
    wait_background();

    // 5: a long reset with an access and pixels offered throughout
    push_stream(20, segment_a, segment_b);
    repeat (2)
      wait_accept(accepted);
    aclk_tick();
    rst_n = 1'b0;
    first = int'(cycle) + 1;
    background++;
    fork
      begin
        repeat (2)
          aclk_tick();
        axi_write(segment_address(9), segment_value(2, 19'h05555));
        background--;
      end
    join_none
    wait_until(first + 23);
    rst_n = 1'b1;
    wait_background();
    axi_read(segment_address(9));
    axi_read(STATUS_ADDRESS);
    wait_scored();
    axi_read(STATUS_ADDRESS);

    // 6: a short reset at every phase of a back-to-back stream, first sampled 1 to 16 edges after an
    // acceptance, so that every stage holds a group of some pixel when it is cleared
    for (int phase = 1; phase <= 2 * GROUPS; phase++) begin
      push_stream(5, segment_a, segment_b);
      repeat (2)
        wait_accept(accepted);
      wait_until(accepted + phase - 1);
      rst_n = 1'b0;
      repeat (1 + phase % 3)
        tick();
      rst_n = 1'b1;
      wait_scored();
      axi_read(STATUS_ADDRESS);
    end
    for (int segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));
    flagged_core_reset();
  endtask

  // TEST PARTS: FLAGGED
  // Segment 2 flags every score (threshold 0, pixels far from its references) and segment 3 none (threshold at
  // its reset value, above every distance).
  int flag_segment = 2;
  int plain_segment = 3;

  task automatic flagged_setup();
    plan_segment(flag_segment);
    load_segment(flag_segment);
    configure(flag_segment, 1, 19'd0);
    plan_segment(plain_segment);
    load_segment(plain_segment);
    configure(plain_segment, 1, THRESHOLD_RESET);
  endtask

  task automatic push_flagged(int count, int idle);
    repeat (count)
      push_pixel(random_word(), flag_segment, idle);
  endtask

  // the last read reported every flagged score, and a read with none new returns 0
  task automatic expect_flags_reported(string where);
    axi_read(STATUS_ADDRESS);
    axi_read(STATUS_ADDRESS);
    if (last_rdata[FLAGGED_BIT] !== 1'b0)
      fail("FLAGGED", $sformatf("%s: a second STATUS read with no new flagged score returns 1", where));
    if (flag_edges.size() != 0)
      fail("FLAGGED", $sformatf("%s: %0d flagged scores not reported", where, flag_edges.size()));
  endtask

  // A STATUS read against a flagged score at every clk phase: the read's handshake falls 4 edges before to 5
  // edges after the score, on either parity of the acceptance.
  task automatic flagged_phases();
    int accepted;
    flagged_setup();
    for (int offset = 0; offset < 40; offset++) begin
      push_pixel(random_word(), flag_segment, offset % 3);
      wait_accept(accepted);
      wait_until(accepted + LATENCY - 8 + offset % 10);
      axi_read(STATUS_ADDRESS);
    end
    wait_scored();
    expect_flags_reported("phases");
    foreach (flag_phase_seen[phase])
      $display("FLAGGED: %0d flagged scores reported by a read with H = score edge + %0d", flag_phase_seen[phase],
               -phase);
    $display("FLAGGED: %0d flagged scores given at the handshake edge of a STATUS read", flag_at_handshake);
    if (!flag_phase_seen.exists(-1) || !flag_phase_seen.exists(-2) || flag_at_handshake == 0)
      fail("FLAGGED", "the phase sweep missed a score at H - 1, H - 2 or H");

    // back-to-back STATUS reads over a stream of flagged and plain scores, with and without stalled responses
    for (int stall = 0; stall <= 60; stall += 60) begin
      response_stall_percent = stall;
      for (int index = 0; index < 60; index++) begin
        if (chance(60))
          push_pixel(random_word(), flag_segment, chance(70) ? 0 : random_range(1, 20));
        else
          push_pixel(pixel_for(plain_segment), plain_segment, chance(70) ? 0 : random_range(1, 20));
      end
      while (pixel_queue.size() > 0 || score_queue.size() > 0)
        axi_read(STATUS_ADDRESS);
      response_stall_percent = 0;
      expect_flags_reported("back-to-back reads");
    end

    // reads that end with SLVERR leave FLAGGED to the next STATUS read
    push_flagged(1, 0);
    wait_scored();
    axi_read(STATUS_ADDRESS + 16'd2);
    expect_response("misaligned read", last_rresp, SLVERR);
    axi_read(16'h0008);
    expect_response("unmapped read", last_rresp, SLVERR);
    axi_write(STATUS_ADDRESS, 32'h0002_0000);
    expect_response("write to STATUS", last_bresp, SLVERR);
    axi_read(STATUS_ADDRESS);
    if (last_rdata[FLAGGED_BIT] !== 1'b1)
      fail("FLAGGED", "a flagged score is not reported after reads ending with SLVERR");
    expect_flags_reported("SLVERR reads");
    $display("FLAGGED: %0d flagged scores, %0d STATUS reads reported them", flag_scores, flag_reports);
  endtask

  // A core reset drops flagged scores that no read has reported, including those of a read in flight. The reset
  // falls 0 to 5 edges after the take edge T of a STATUS read (H = T + 2), with flagged scores unreported.
  task automatic flagged_core_reset();
    int accepted;
    int take;
    flagged_setup();
    for (int shift = 0; shift < 6; shift++) begin
      push_flagged(3, 0);
      wait_scored();
      axi_align();
      s_axi_araddr = STATUS_ADDRESS;
      s_axi_arvalid = 1'b1;
      wait_ready(1'b0);
      take = int'(cycle);

      // rst_n is first sampled at edge T + 1 + shift, so H = T + 2 falls 1 after, on or 1 to 4 before it
      for (int step = 0; step < 8; step++) begin
        if (step == shift)
          rst_n = 1'b0;
        if (step == shift + 1 + shift % 2)
          rst_n = 1'b1;
        tick();
        if (int'(cycle) == take + 2)
          withdraw();
      end
      wait_until(int'(cycle) + 8);
      axi_read(STATUS_ADDRESS);
      if (last_rdata[FLAGGED_BIT] !== 1'b0)
        fail("FLAGGED", $sformatf("a flagged score from before the core reset is reported after it (shift %0d)", shift));
      push_flagged(1, 0);
      wait_scored();
      axi_read(STATUS_ADDRESS);
      if (last_rdata[FLAGGED_BIT] !== 1'b1)
        fail("FLAGGED", "a flagged score after the core reset is not reported");
    end

    // flagged scores streaming while the reset arrives, at every phase of the stream
    for (int phase = 1; phase <= 2 * GROUPS; phase++) begin
      push_flagged(4, 0);
      repeat (2)
        wait_accept(accepted);
      wait_until(accepted + LATENCY + phase - GROUPS);
      rst_n = 1'b0;
      tick();
      rst_n = 1'b1;
      wait_scored();
      wait_until(int'(cycle) + 6);
      axi_read(STATUS_ADDRESS);
      push_flagged(1, phase);
      wait_scored();
      expect_flags_reported("core reset in a stream");
    end
  endtask

  // A register-port reset loses no flagged score: a STATUS read handshaken on its first sample A, or whose data the
  // master has not taken by A, leaves its flags to the next STATUS read. Data taken at A itself counts as reported.
  // The reset also sets every threshold back, so the flagging segment is configured again after each one.
  task automatic flagged_port_reset();
    int take;
    flagged_setup();

    // handshake on edge A
    push_flagged(2, 0);
    wait_scored();
    axi_align();
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arvalid = 1'b1;
    aclk_tick();
    wait_ready(1'b0);
    s_axi_aresetn = 1'b0;
    aclk_tick();
    withdraw();
    expect_edge("STATUS read handshake on the first reset sample", mon_read_handshake, int'(cycle));
    aclk_tick();
    s_axi_aresetn = 1'b1;
    axi_read(STATUS_ADDRESS);
    if (last_rdata[FLAGGED_BIT] !== 1'b1)
      fail("FLAGGED", "the flags of a STATUS read handshaken on edge A are lost");
    configure(flag_segment, 1, 19'd0);
    expect_flags_reported("read on edge A");

    // data held by the master when the reset arrives, with a flagged score given in between
    for (int late = 0; late < 2; late++) begin
      push_flagged(1, 0);
      wait_scored();
      response_stall_percent = 100;
      aclk_tick();
      axi_align();
      s_axi_araddr = STATUS_ADDRESS;
      s_axi_arvalid = 1'b1;
      axi_wait(mon_read_handshake, "STATUS read handshake");
      withdraw();
      if (late)
        push_flagged(1, 0);
      repeat (6)
        aclk_tick();
      s_axi_aresetn = 1'b0;
      aclk_tick();
      s_axi_aresetn = 1'b1;
      response_stall_percent = 0;
      wait_scored();
      axi_read(STATUS_ADDRESS);
      if (last_rdata[FLAGGED_BIT] !== 1'b1)
        fail("FLAGGED", "the flags of a STATUS read dropped by the register-port reset are lost");
      configure(flag_segment, 1, 19'd0);
      expect_flags_reported("read dropped by the reset");
    end

    // data taken on edge A itself
    push_flagged(1, 0);
    wait_scored();
    response_stall_percent = 100;
    aclk_tick();
    axi_align();
    s_axi_araddr = STATUS_ADDRESS;
    s_axi_arvalid = 1'b1;
    axi_wait(mon_read_handshake, "STATUS read handshake");
    withdraw();
    aclk_tick();
    tick();
    response_stall_percent = 0;
    aclk_tick();
    s_axi_aresetn = 1'b0;
    aclk_tick();
    take = int'(cycle);
    s_axi_aresetn = 1'b1;
    expect_edge("STATUS data taken on the first reset sample", mon_read_taken, take);
    if (mon_rdata[FLAGGED_BIT] !== 1'b1)
      fail("FLAGGED", "the STATUS read taken on edge A does not report its flagged score");
    expect_flags_reported("data taken on edge A");
  endtask

  // TEST: REGISTER-PORT RESET
  task automatic offer_write(bit [15:0] address, bit [31:0] data);
    axi_align();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
  endtask

  task automatic withdraw();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = 16'(random32());
    s_axi_araddr = 16'(random32());
    s_axi_wdata = random32();
  endtask

  task automatic test_axi_reset();
    int segment_a = 11;
    int segment_b = 20;
    int accepted;
    watchdog_cycles = 60000;

    plan_segment(segment_a);
    plan_segment(segment_b);
    load_segment(segment_a);
    load_segment(segment_b);
    for (int segment = 0; segment < segment_count; segment++)
      configure(segment, random_range(2, 4), 19'(random_range(0, 120000)));
    check_id();

    // 1: a read handshaken on edge A, pixels in flight, an access offered at once after
    push_stream(50, segment_a, segment_b);
    repeat (2)
      wait_accept(accepted);
    axi_align();
    s_axi_araddr = segment_address(4);
    s_axi_arvalid = 1'b1;
    aclk_tick();
    wait_ready(1'b0);
    s_axi_aresetn = 1'b0;
    aclk_tick();
    withdraw();
    expect_edge("read handshake on the first reset sample", mon_read_handshake, int'(cycle));
    repeat (2)
      aclk_tick();
    s_axi_aresetn = 1'b1;
    axi_read(segment_address(4));
    for (int segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));
    repeat (4)
      wait_accept(accepted);

    // 2: a window write waiting for the core when the reset arrives, one aclk edge of reset
    for (int segment = 0; segment < 4; segment++)
      configure(segment, 4, 19'h00100);
    configure(segment_a, 3, 19'h00200);
    configure(segment_b, 2, 19'h00300);
    repeat (2)
      wait_accept(accepted);
    offer_write(window_address(30, 5, 0), random32());
    axi_wait(mon_write_handshake, "window write handshake");
    withdraw();
    s_axi_aresetn = 1'b0;
    aclk_tick();
    s_axi_aresetn = 1'b1;
    axi_read(window_address(segment_a, 7, 1));
    axi_read(segment_address(segment_a));
    repeat (3)
      wait_accept(accepted);

    // 3: a window write handshaken on edge A
    configure(segment_b, 3, 19'h01000);
    offer_write(window_address(30, 6, 1), random32());
    aclk_tick();
    wait_ready(1'b1);
    s_axi_aresetn = 1'b0;
    aclk_tick();
    withdraw();
    expect_edge("write handshake on the first reset sample", mon_write_handshake, int'(cycle));
    aclk_tick();
    s_axi_aresetn = 1'b1;
    axi_write(window_address(segment_b, 8, 0), random32());
    axi_read(window_address(segment_b, 8, 0));

    // 4: a write response held by the master when the reset arrives
    configure(segment_a, 2, 19'h00010);
    response_stall_percent = 100;
    aclk_tick();
    offer_write(segment_address(6), segment_value(3, 19'h00777));
    axi_wait(mon_write_handshake, "write handshake");
    withdraw();
    repeat (2)
      aclk_tick();
    s_axi_aresetn = 1'b0;
    repeat (3)
      aclk_tick();
    s_axi_aresetn = 1'b1;
    response_stall_percent = 0;
    axi_read(segment_address(6));
    axi_read(STATUS_ADDRESS);
    wait_scored();
    for (int segment = 0; segment < segment_count; segment++)
      axi_read(segment_address(segment));
    flagged_port_reset();
  endtask

  // TEST: CASES FROM THE REFERENCE MODEL
  bit [63:0]  case_refs [SEGMENTS * REFERENCES];
  bit [31:0]  case_config [SEGMENTS];
  bit [127:0] case_pixels [4096];

  task automatic test_case(string name);
    string refs_file = {"tests/cases/", name, "_refs.mem"};
    string config_file = {"tests/cases/", name, "_config.mem"};
    string pixels_file = {"tests/cases/", name, "_pixels.mem"};
    bit used [SEGMENTS];
    int count = 0;
    bit ended = 1'b0;
    watchdog_cycles = 150000;

    foreach (used[segment])
      used[segment] = 1'b0;
    foreach (case_pixels[index])
      case_pixels[index] = '0;
    if (!file_exists(refs_file) || !file_exists(config_file) || !file_exists(pixels_file)) begin
      fail("case files", $sformatf("missing files of case %s", name));
      stop_run();
    end
    $readmemh(refs_file, case_refs);
    $readmemh(config_file, case_config);
    $readmemh(pixels_file, case_pixels);
    for (int index = 0; index < 4096; index++) begin
      if (case_pixels[index][127]) begin
        ended = 1'b1;
        break;
      end
      used[case_pixels[index][68:64]] = 1'b1;
      count++;
    end
    if (!ended || count == 0) begin
      fail("case files", $sformatf("%s has no end marker or no pixels", pixels_file));
      stop_run();
    end

    for (int segment = 0; segment < segment_count; segment++) begin
      axi_write(segment_address(segment), case_config[segment]);
      if (used[segment]) begin
        for (int reference = 0; reference < reference_count; reference++)
          plan_word[segment][reference] = case_refs[REFERENCES * segment + reference];
        load_segment(segment);
      end
    end

    for (int index = 0; index < count; index++) begin
      pixel_t entry;
      entry.data = case_pixels[index][63:0];
      entry.segment = case_pixels[index][68:64];
      entry.idle = int'(case_pixels[index][79:72]);
      entry.has_expected = 1'b1;
      entry.expected_dist = case_pixels[index][98:80];
      entry.expected_flag = case_pixels[index][99];
      pixel_queue.push_back(entry);
    end
    wait_scored();
    $display("case %s: %0d pixels checked against the file, %0d differ", name, count, case_mismatches);
  endtask

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // MAIN
  // Each test runs in a process of its own once the resets are done, which keeps every routine of the compiled
  // bench small.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  task automatic end_test();
    test_finished = 1'b1;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 10;
    verbose = $test$plusargs("verbose");
    random_state = mix64(64'(seed) ^ 64'h4B4E_4E53_434F_5245);
    model_init();
    if (!(test_name inside {"workload", "gaps", "registers", "traffic", "core_reset", "axi_reset", "thresholds",
                            "segments", "extremes", "random", "clustered"})) begin
      fail("plusargs", $sformatf("unknown test %s", test_name));
      abort_run = 1'b1;
    end
    start_of_run();
    test_started = 1'b1;
    wait (test_finished);
    wait_scored();
    repeat (40)
      tick();
    if (port_state != PORT_IDLE)
      fail("register port", "access still open at the end of the test");
    abort_run = 1'b1;
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin : run_gaps
    wait (test_started);
    if (test_name == "gaps") begin
      test_gaps();
      end_test();
    end
  end

  initial begin : run_registers
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin : run_traffic
    wait (test_started);
    if (test_name == "traffic") begin
      test_traffic();
      end_test();
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin : run_axi_reset
    wait (test_started);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      end_test();
    end
  end

  initial begin : run_thresholds
    wait (test_started);
    if (test_name == "thresholds") begin
      test_thresholds();
      end_test();
    end
  end

  initial begin : run_segments
    wait (test_started);
    if (test_name == "segments") begin
      test_segments();
      end_test();
    end
  end

  initial begin : run_case
    wait (test_started);
    if (test_name inside {"extremes", "random", "clustered"}) begin
      test_case(test_name);
      end_test();
    end
  end

endmodule
