// Directed testbench of the SRAM cycles of window accesses and pixels, and of the datapath clock gates.
`timescale 1ps / 1ps

// This bench looks inside the design. Probes bound to the SRAM macro and to the clock-gate cell record their pins
// at every falling clk edge, and find their SRAM, lane and unit from the instance path, which keeps the unit names
// whether the design is hierarchical or flattened.
package knn_probe_pkg;

  // DATAPATH GATES

  localparam int COPY = 0;
  localparam int DIFFERENCE = 1;
  localparam int SQUARE = 2;
  localparam int DISTANCE = 3;
  localparam int CANDIDATE = 4;
  localparam int SMALLEST = 5;
  localparam int LIST = 6;
  localparam int LOOKUP = 7;
  localparam int SETTINGS = 8;
  localparam int KINDS = 9;
  localparam int OTHER = KINDS;

  string kind_name [KINDS] = '{"lane pixel copy", "lane L1", "lane L2", "lane L3", "sorter candidates",
                               "sorter smallest", "merge list", "threshold lookup", "threshold pixel settings"};
  int    copies [KINDS] = '{8, 8, 8, 8, 1, 1, 1, 1, 1};

  // PINS OF THE CYCLE

  logic [KINDS-1:0][7:0] gate_enable = '0;
  int                    gate_found [KINDS][8];
  int                    other_gates = 0;
  logic [7:0]            sram_enable = '0;
  logic [7:0]            sram_write = '0;
  logic [7:0][7:0]       sram_address = '0;
  int                    sram_found [8];

  function automatic bit contains(string path, string key);
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // The first decimal digit after key, or -1.
  function automatic int digit_after(string path, string key);
    for (int start = 0; start + key.len() <= path.len(); start++)
      if (path.substr(start, start + key.len() - 1) == key) begin
        for (int position = start + key.len(); position < path.len(); position++)
          if (path[position] >= "0" && path[position] <= "9")
            return int'(path[position] - "0");
        return -1;
      end
    return -1;
  endfunction

  function automatic int gate_kind(string path);
    if (contains(path, "u_lane")) begin
      if (contains(path, "u_gate_copy")) return COPY;
      if (contains(path, "u_gate_difference")) return DIFFERENCE;
      if (contains(path, "u_gate_square")) return SQUARE;
      if (contains(path, "u_gate_distance")) return DISTANCE;
    end
    if (contains(path, "u_sorter") && contains(path, "u_gate_candidate")) return CANDIDATE;
    if (contains(path, "u_sorter") && contains(path, "u_gate_smallest")) return SMALLEST;
    if (contains(path, "u_merge") && contains(path, "u_gate_list")) return LIST;
    if (contains(path, "u_threshold") && contains(path, "u_gate_lookup")) return LOOKUP;
    if (contains(path, "u_threshold") && contains(path, "u_gate_pixel")) return SETTINGS;
    return OTHER;
  endfunction

  function automatic int gate_index(string path, int kind);
    if (kind <= DISTANCE)
      return digit_after(path, "g_lane");
    return 0;
  endfunction

  function automatic void found_gate(int kind, int copy);
    if (kind == OTHER)
      other_gates++;
    else if (copy >= 0 && copy < 8)
      gate_found[kind][copy]++;
  endfunction

  function automatic void record_gate(int kind, int copy, logic enable);
    if (kind != OTHER && copy >= 0 && copy < 8)
      gate_enable[kind][copy] = enable;
  endfunction

  function automatic void found_sram(int index);
    if (index >= 0 && index < 8)
      sram_found[index]++;
  endfunction

  function automatic void record_sram(int index, logic enable, logic write, logic [7:0] address);
    if (index >= 0 && index < 8) begin
      sram_enable[index] = enable;
      sram_write[index] = write;
      sram_address[index] = address;
    end
  endfunction

endpackage

module knn_gate_probe (
  input logic CLK,
  input logic ENA
);

  int kind = knn_probe_pkg::OTHER;
  int copy = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    kind = knn_probe_pkg::gate_kind(path);
    copy = knn_probe_pkg::gate_index(path, kind);
    knn_probe_pkg::found_gate(kind, copy);
  end

  always @(negedge CLK)
    knn_probe_pkg::record_gate(kind, copy, ENA);

endmodule

module knn_sram_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int index = -1;

  initial begin
    index = knn_probe_pkg::digit_after($sformatf("%m"), "g_sram");
    knn_probe_pkg::found_sram(index);
  end

  always @(negedge clk)
    knn_probe_pkg::record_sram(index, ce_in, we_in, addr_in);

endmodule

bind ICGx2_ASAP7_75t_R knn_gate_probe u_gate_probe (.CLK(CLK), .ENA(ENA));
bind fakeram_256x64 knn_sram_probe u_sram_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

module knn_sram_gates_tb;
  import knn_probe_pkg::*;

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

  localparam logic [15:0] WINDOW_BASE = 16'h8000;
  localparam int          GROUPS = 8;
  localparam int          LATENCY = 15;

  string test_name = "window_sram";
  int    errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, what);
  endfunction

  initial begin : watchdog
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // EVENTS

  typedef struct {
    int         accepted;
    int         last_cycle;                 // last cycle in which a group can be at a gated stage
    logic [4:0] segment;
  } pixel_t;

  typedef struct {
    int         handshake;
    int         read_cycle;                 // -1 until the request is sampled
    bit         write;
    logic [2:0] sram;
    logic [7:0] word;
  } access_t;

  pixel_t  pixels [$];
  access_t accesses [$];
  int      edge_count = 0;
  int      accepted_count = 0;
  int      last_accept = -100;
  int      reset_first = -1;               // edge l of the last core reset
  int      reset_last = -1;                // edge m
  bit      rst_seen = 1'b1;
  int      phase_count [GROUPS];
  int      checked_cycles = 0;
  int      quiet_cycles = 0;
  int      window_checks = 0;
  bit      check_gates = 1'b0;
  bit      check_srams = 1'b0;
  bit      streaming = 1'b0;
  logic [7:0] previous_address;
  bit      previous_known = 1'b0;
  int      open_cycles [KINDS][8];

  function automatic bit window_address(logic [15:0] address);
    return address >= WINDOW_BASE && address < 16'hC000 && address[1:0] == 2'b00;
  endfunction

  // The SRAM cycles that pixels and window accesses make in cycle c, the cycle after edge c.
  task automatic expected_srams(input int cycle, output logic [7:0] enable, output logic write,
                                output logic [7:0] address);
    enable = '0;
    write = 1'b0;
    address = 'x;
    foreach (pixels[index])
      if (cycle >= pixels[index].accepted + 1 && cycle <= pixels[index].accepted + GROUPS) begin
        enable = '1;
        address = {pixels[index].segment, 3'(cycle - pixels[index].accepted - 1)};
      end
    foreach (accesses[index])
      if (accesses[index].read_cycle >= 0) begin
        if (cycle == accesses[index].read_cycle
            || (accesses[index].write && cycle == accesses[index].read_cycle + 2)) begin
          if (enable != '0)
            fail($sformatf("bench: window access of edge %0d meets a pixel read in cycle %0d",
                           accesses[index].handshake, cycle));
          enable = 8'(1) << accesses[index].sram;
          write = cycle != accesses[index].read_cycle;
          address = accesses[index].word;
        end
      end
  endtask

  // A gated stage holds a group of a pixel only while that pixel is in flight: from its acceptance edge to the edge
  // before its score, and to edge l+2 at most of a core reset.
  function automatic bit pixel_in_flight(int cycle);
    foreach (pixels[index])
      if (cycle >= pixels[index].accepted && cycle <= pixels[index].last_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_cycle(input int cycle);
    logic [7:0] enable;
    logic       write;
    logic [7:0] address;
    checked_cycles++;

    if (check_srams) begin
      expected_srams(cycle, enable, write, address);
      if (sram_enable !== enable)
        fail($sformatf("cycle %0d: SRAM enables %b, expected %b", cycle, sram_enable, enable));
      for (int sram = 0; sram < 8; sram++) begin
        if (sram_address[sram] !== sram_address[0])
          fail($sformatf("cycle %0d: SRAM %0d address %0d differs from SRAM 0's", cycle, sram, sram_address[sram]));
        if (sram_enable[sram] === 1'b1 && enable[sram] === 1'b1) begin
          if (sram_write[sram] !== write)
            fail($sformatf("cycle %0d: SRAM %0d write enable %b, expected %b", cycle, sram, sram_write[sram], write));
          if (sram_address[sram] !== address)
            fail($sformatf("cycle %0d: SRAM %0d address %0d, expected %0d", cycle, sram, sram_address[sram], address));
        end
      end
      if (sram_enable === '0 && previous_known && sram_address[0] !== previous_address)
        fail($sformatf("cycle %0d: the SRAM address changed from %0d to %0d with every SRAM disabled", cycle,
                       previous_address, sram_address[0]));
      previous_address = sram_address[0];
      previous_known = 1'b1;
    end

    if (check_gates) begin
      bit in_flight;
      in_flight = pixel_in_flight(cycle);
      if (!in_flight)
        quiet_cycles++;
      for (int kind = 0; kind < KINDS; kind++)
        for (int copy = 0; copy < copies[kind]; copy++) begin
          if (gate_enable[kind][copy] === 1'b1)
            open_cycles[kind][copy]++;
          if (!in_flight && gate_enable[kind][copy] !== 1'b0)
            fail($sformatf("cycle %0d: %s gate %0d enable %b with no pixel in flight (last acceptance %0d, core reset %0d to %0d)",
                           cycle, kind_name[kind], copy, gate_enable[kind][copy], last_accept, reset_first,
                           reset_last));
        end
    end
  endtask

  always @(posedge clk) begin : monitor
    edge_count++;
    // the pins recorded at the last falling edge are those of the cycle after the previous edge
    check_cycle(edge_count - 1);

    // core reset: edge l cuts the pixels in flight at edge l+2
    if (rst_n === 1'b0 && rst_seen) begin
      reset_first = edge_count;
      foreach (pixels[index])
        if (pixels[index].last_cycle > edge_count + 2)
          pixels[index].last_cycle = edge_count + 2;
    end
    if (rst_n === 1'b0)
      reset_last = edge_count;
    rst_seen = rst_n === 1'b1;

    if (pix_valid && pix_ready) begin
      pixel_t pixel;
      pixel.accepted = edge_count;
      pixel.last_cycle = edge_count + LATENCY - 1;
      pixel.segment = pix_seg;
      pixels.push_back(pixel);
      accepted_count++;
      last_accept = edge_count;
    end

    // a window request is sampled at edge H+1, and its read takes the first cycle from H+2 on that no pixel reads
    foreach (accesses[index])
      if (accesses[index].read_cycle < 0 && accesses[index].handshake == edge_count - 1) begin
        int phase;
        accesses[index].read_cycle = edge_count + 1;
        if (last_accept + GROUPS + 1 > accesses[index].read_cycle)
          accesses[index].read_cycle = last_accept + GROUPS + 1;
        phase = edge_count - last_accept;
        if (phase >= 0 && phase < GROUPS)
          phase_count[phase]++;
        window_checks++;
      end

    if (aclk) begin
      access_t access;
      access.read_cycle = -1;
      access.handshake = edge_count;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && window_address(s_axi_awaddr)) begin
        access.write = 1'b1;
        access.sram = s_axi_awaddr[5:3];
        access.word = s_axi_awaddr[13:6];
        accesses.push_back(access);
      end else if (s_axi_arvalid && s_axi_arready && window_address(s_axi_araddr)) begin
        access.write = 1'b0;
        access.sram = s_axi_araddr[5:3];
        access.word = s_axi_araddr[13:6];
        accesses.push_back(access);
      end
    end

    while (pixels.size() > 0 && pixels[0].accepted + LATENCY + 16 < edge_count)
      void'(pixels.pop_front());
    while (accesses.size() > 0 && accesses[0].read_cycle >= 0 && accesses[0].read_cycle + 16 < edge_count)
      void'(accesses.pop_front());
  end

  // REGISTER PORT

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

  function automatic logic [15:0] reference_address(int segment, int reference, int half);
    return WINDOW_BASE + 16'(512 * segment + 8 * reference + 4 * half);
  endfunction

  task automatic load_segment(input int segment);
    for (int reference = 0; reference < 64; reference++)
      for (int half = 0; half < 2; half++)
        write(reference_address(segment, reference, half), {8'(reference), 8'(segment), 8'(half), 8'h5A});
  endtask

  // PIXELS

  task automatic stream(input int segment, input int count, input int skew);
    int target = accepted_count + count;
    repeat (1 + skew) @(negedge clk);
    pix_seg = 5'(segment);
    pix_data = {8{8'(segment + count)}};
    pix_valid = 1'b1;
    while (accepted_count < target)
      @(negedge clk);
    pix_valid = 1'b0;
  endtask

  task automatic drain();
    repeat (LATENCY + 8) @(negedge clk);
  endtask

  // TESTS

  // Window accesses alone, then window accesses offered at every phase of a pixel stream of segment 1. Each access
  // must make one read of its word in its SRAM, and a write one more, two cycles later, and no other SRAM cycle.
  task automatic test_window_sram();
    logic [31:0] data;
    check_srams = 1'b1;
    load_segment(1);
    for (int step = 0; step < 16; step++) begin
      read(reference_address(3 + step % 5, (7 * step) % 64, step % 2), data);
      write(reference_address(3 + step % 5, (5 * step) % 64, step % 2), 32'h1234_5678 ^ 32'(step), 4'(step + 1));
    end
    streaming = 1'b1;
    fork
      // the pixels' acceptance edges move between the two phases of aclk
      for (int pixel = 0; streaming; pixel++) begin
        int target = accepted_count + 1;
        repeat (GROUPS + (pixel * 5) % 3) @(negedge clk);
        pix_seg = 5'd1;
        pix_data = {8{8'(pixel)}};
        pix_valid = 1'b1;
        while (accepted_count < target && streaming)
          @(negedge clk);
        pix_valid = 1'b0;
      end
      for (int step = 0; step < 64; step++) begin
        repeat (1 + (7 * step) % 13) @(negedge clk);
        if (step % 3 == 2)
          write(reference_address(20, (9 * step) % 64, step % 2), 32'hA5A5_0000 | 32'(step), 4'hF);
        else
          read(reference_address(20, (9 * step) % 64, step % 2), data);
        if (step == 63)
          streaming = 1'b0;
      end
    join
    pix_valid = 1'b0;
    drain();
    // the address stays at the pixel's last word while the SRAMs are idle
    repeat (40) @(negedge clk);
    $display("window requests sampled 0 to 7 edges after an acceptance: %p", phase_count);
    for (int phase = 0; phase < GROUPS; phase++)
      if (phase_count[phase] == 0)
        fail($sformatf("bench: no window request was sampled %0d edges after a pixel's acceptance", phase));
  endtask

  // Pixels alone and in bursts, with the gates' open cycles counted, then core resets of 1 to 9 edges in a pixel
  // stream, at every phase of the pixel spacing.
  task automatic test_clock_gates();
    int gaps [8] = '{0, 1, 3, 7, 8, 9, 15, 30};
    check_gates = 1'b1;
    load_segment(1);
    foreach (open_cycles[kind, copy])
      open_cycles[kind][copy] = 0;
    begin
      int start = accepted_count;
      for (int step = 0; step < 8; step++) begin
        stream(1, 1 + step % 3, step % 2);
        repeat (gaps[step]) @(negedge clk);
      end
      drain();
      for (int kind = 0; kind < KINDS; kind++)
        for (int copy = 0; copy < copies[kind]; copy++) begin
          int expected;
          expected = (accepted_count - start) * (kind == COPY || kind == LOOKUP || kind == SETTINGS ? 1 : GROUPS);
          if (open_cycles[kind][copy] != expected)
            fail($sformatf("%s gate %0d open in %0d cycles for %0d pixels, expected %0d", kind_name[kind],
                           copy, open_cycles[kind][copy], accepted_count - start, expected));
        end
    end
    for (int length = 1; length <= 9; length += 2)
      for (int phase = 0; phase < GROUPS; phase++) begin
        fork
          stream(1, 6, phase % 2);
          begin
            repeat (20 + phase) @(negedge clk);
            rst_n = 1'b0;
            repeat (length) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        drain();
      end
  endtask

  // SEQUENCE

  initial begin : stimulus
    void'($value$plusargs("test=%s", test_name));
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    for (int sram = 0; sram < 8; sram++)
      if (sram_found[sram] != 1)
        fail($sformatf("bench: %0d probes found for SRAM %0d, expected 1", sram_found[sram], sram));
    for (int kind = 0; kind < KINDS; kind++)
      for (int copy = 0; copy < copies[kind]; copy++)
        if (gate_found[kind][copy] != 1)
          fail($sformatf("bench: %0d probes found for %s gate %0d, expected 1", gate_found[kind][copy],
                         kind_name[kind], copy));

    case (test_name)
      "window_sram": test_window_sram();
      "clock_gates": test_clock_gates();
      default: fail({"bench: no test ", test_name});
    endcase

    $display("summary: %s, %0d cycles checked, %0d with no pixel in flight, %0d window accesses timed, %0d pixels",
             test_name, checked_cycles, quiet_cycles, window_checks, accepted_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
