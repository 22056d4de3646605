// AXI4-Lite register port: identification, status, per-segment settings and the reference window.
module knn_regport #(
  parameter int LANES = 8
) (
  input  logic              aclk,
  input  logic [16:0]       axi_reset,          // logic reset replicas
  input  logic [4:0]        axi_in_reset,       // 0 port control, 1-2 THRESHOLD and 3-4 K_MINUS_1 write data
  input  logic              core_in_reset,
  input  logic              scan_en,

  input  logic              axi_released,       // s_axi_aresetn and its last sample are high
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [15:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [15:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  output logic [31:0][1:0]  config_k_minus_1,
  output logic [31:0][18:0] config_threshold,

  output logic              window_request,
  output logic              window_write,
  output logic [2:0]        window_sram,
  output logic [7:0]        window_word,
  output logic              window_half,
  output logic [1:0][7:0]   window_byte_enable, // one copy per half of each byte
  output logic [31:0]       window_data,
  input  logic              window_done,
  input  logic [31:0]       window_read_data,

  input  logic [15:0]       score_count,
  input  logic              busy,
  input  logic              flagged,
  output logic              status_taken,
  output logic              status_selected,
  output logic              read_done
);

  localparam logic [7:0]  REVISION = 8'h03;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // IDENTIFICATION

  logic [7:0]  revision;
  logic [31:0] identification;

  knn_revision #(.VALUE(REVISION)) u_revision (.revision(revision));

  assign identification = {16'h4B4E, 8'(LANES), revision};

  // ACCESS SELECTION

  logic write_taken;
  logic read_taken;
  logic idle;
  logic open;
  logic offered_write;
  logic take_write;
  logic take_read;

  assign idle = ~(write_taken | read_taken | window_request | s_axi_bvalid | s_axi_rvalid);
  assign open = idle & axi_released & ~axi_in_reset[0] & ~core_in_reset;
  assign offered_write = s_axi_awvalid & s_axi_wvalid;
  assign take_write = open & offered_write;
  assign take_read = open & s_axi_arvalid & ~offered_write;

  // These need no reset, because nothing is taken while either reset is active.
  always_ff @(posedge aclk) begin
    write_taken <= take_write;
    read_taken <= take_read;
    s_axi_awready <= take_write;
    s_axi_wready <= take_write;
    s_axi_arready <= take_read;
  end

  // ADDRESS DECODE

  logic [15:0] address;
  logic        aligned;
  logic        hit_id;
  logic        hit_status;
  logic        hit_segment;
  logic        hit_window;
  logic        hit_error;
  logic [31:0] hit_segment_index;

  assign address = offered_write ? s_axi_awaddr : s_axi_araddr;
  assign aligned = address[1:0] == 2'b00;
  assign hit_id = address[15:2] == 14'h0000;
  assign hit_status = address[15:2] == 14'h0001;
  assign hit_segment = address[15:7] == 9'h002;
  assign hit_window = address[15:14] == 2'b10;
  assign hit_error = ~aligned | ~(hit_id | hit_status | hit_segment | hit_window) | (offered_write & (hit_id | hit_status));

  for (genvar segment = 0; segment < 32; segment++) begin : g_decode
    assign hit_segment_index[segment] = ~hit_error & hit_segment & (address[6:2] == 5'(segment));
  end

  // ACCESS REGISTERS

  // Loaded at every edge where the port is idle, so they hold the taken access until it ends.
  logic        access_error;
  logic        access_window;
  logic        read_id;
  logic        read_status;
  logic [1:0][31:0] read_segment;       // one copy per 16 bits of read data
  logic [1:0]  read_window;             // one copy per 16 bits of read data
  logic [1:0][3:0] strobe;              // one copy per 16 segments
  logic        gclk_access;

  knn_clock_gate u_gate_access (.clk(aclk), .enable(idle), .test_enable(scan_en), .gated_clk(gclk_access));

  always_ff @(posedge gclk_access) begin
    window_write <= offered_write;
    access_error <= hit_error;
    access_window <= ~hit_error & hit_window;
    read_id <= ~offered_write & ~hit_error & hit_id;
    read_status <= ~offered_write & ~hit_error & hit_status;
    read_segment <= {2{offered_write ? '0 : hit_segment_index}};
    read_window <= {2{~offered_write & ~hit_error & hit_window}};
    strobe <= {2{s_axi_wstrb}};
    window_sram <= address[5:3];
    window_word <= address[13:6];
    window_half <= address[2];
    window_byte_enable <= {2{offered_write ? (address[2] ? {s_axi_wstrb, 4'b0000} : {4'b0000, s_axi_wstrb}) : 8'h00}};
    window_data <= s_axi_wdata;
  end

  // RESPONSES

  logic response_open;
  logic window_handshake;
  logic window_end;
  logic write_response;
  logic read_response;
  logic response_error;

  // A window access ends when the core answers, or with SLVERR as soon as the core is seen in
  // reset, including at its own handshake edge.
  assign response_open = axi_released & ~axi_in_reset[0];
  assign window_handshake = (write_taken | read_taken) & access_window;
  assign window_end = window_request & (window_done | core_in_reset);
  assign write_response = (write_taken & (~access_window | core_in_reset)) | (window_end & window_write);
  assign read_response = (read_taken & (~access_window | core_in_reset)) | (window_end & ~window_write);
  assign response_error = access_error | (access_window & core_in_reset);

  always_ff @(posedge aclk) begin
    if (axi_reset[16])
      window_request <= 1'b0;
    else
      window_request <= (window_handshake & axi_released & ~core_in_reset) | (window_request & ~window_done & ~core_in_reset);
  end

  always_ff @(posedge aclk) begin
    s_axi_bvalid <= response_open & (write_response | (s_axi_bvalid & ~s_axi_bready));
    s_axi_rvalid <= response_open & (read_response | (s_axi_rvalid & ~s_axi_rready));
  end

  always_ff @(posedge aclk) begin
    if (axi_reset[16])
      s_axi_bresp <= OKAY;
    else if (write_response & response_open)
      s_axi_bresp <= response_error ? SLVERR : OKAY;
  end

  // FLAGGED SCORES

  assign status_taken = read_taken & read_status;
  assign status_selected = read_status;
  assign read_done = s_axi_rvalid & s_axi_rready;

  // READ DATA

  logic [31:0]       status;
  logic [31:0][31:0] segment_word;
  logic [31:0]       segment_value;
  logic [31:0]       window_value;
  logic [31:0]       read_value;
  logic              gclk_read;

  assign status = {15'h0000, busy, score_count};

  for (genvar segment = 0; segment < 32; segment++) begin : g_segment_word
    assign segment_word[segment] = {6'b000000, config_k_minus_1[segment], 5'b00000, config_threshold[segment]};
  end

  always_comb begin
    segment_value = '0;
    for (int segment = 0; segment < 32; segment++)
      for (int part = 0; part < 2; part++)
        segment_value[16*part +: 16] = segment_value[16*part +: 16] | ({16{read_segment[part][segment]}} & segment_word[segment][16*part +: 16]);
  end

  for (genvar part = 0; part < 2; part++) begin : g_window_value
    assign window_value[16*part +: 16] = {16{read_window[part] & ~core_in_reset}} & window_read_data[16*part +: 16];
  end

  // Every select is clear for a read that ends with SLVERR, so it returns zero.
  assign read_value = ({32{read_id}} & identification) | ({32{read_status}} & status) | segment_value | window_value;

  knn_clock_gate u_gate_read (.clk(aclk), .enable((read_response & response_open) | axi_reset[8]), .test_enable(scan_en), .gated_clk(gclk_read));

  // STATUS.FLAGGED joins bit 17 beside the reset of its nibble and is gated by the reset replica of nibble 0, as
  // the metal fix of release 1.2 built it from the nets that reach it. The replicas are equal registers, so the
  // bit still reads 0 during the reset.
  logic flagged_read;

  assign flagged_read = read_status & flagged & ~axi_reset[8];

  // One reset replica for each nibble, because synthesis folds the reset into each term of the read select.
  for (genvar part = 0; part < 8; part++) begin : g_read_data
    logic [3:0] data;
    logic [3:0] flagged_bit;

    assign flagged_bit = part == 4 ? {2'b00, flagged_read, 1'b0} : 4'b0000;

    always_ff @(posedge gclk_read) begin
      if (axi_reset[8 + part])
        data <= flagged_bit;
      else
        data <= read_value[4*part +: 4] | flagged_bit;
    end

    assign s_axi_rdata[4*part +: 4] = data;
  end

  always_ff @(posedge gclk_read) begin
    if (axi_reset[16])
      s_axi_rresp <= OKAY;
    else
      s_axi_rresp <= response_error ? SLVERR : OKAY;
  end

  // SEGMENT REGISTERS

  logic [31:0]      segment_write;
  logic [1:0][20:0] segment_data;       // K_MINUS_1 and THRESHOLD, one copy per 16 segments
  logic [1:0]       gclk_segment_data;

  always_ff @(posedge aclk)
    segment_write <= take_write ? hit_segment_index : '0;

  // While the port is in reset the write data holds the reset values, so the segment
  // registers reset through their own write path with the gates opened by the reset.
  // THRESHOLD and K_MINUS_1 take separate indicator copies, for the fanout limit.
  for (genvar copy = 0; copy < 2; copy++) begin : g_segment_data
    knn_clock_gate u_gate (.clk(aclk), .enable(idle | axi_in_reset[3 + copy]), .test_enable(scan_en), .gated_clk(gclk_segment_data[copy]));

    logic [20:0] data;

    always_ff @(posedge gclk_segment_data[copy]) begin
      if (axi_in_reset[1 + copy])
        data[18:0] <= 19'h7FFFF;
      else
        data[18:0] <= s_axi_wdata[18:0];
      if (axi_in_reset[3 + copy])
        data[20:19] <= 2'b00;
      else
        data[20:19] <= s_axi_wdata[25:24];
    end

    assign segment_data[copy] = data;
  end

  for (genvar segment = 0; segment < 32; segment++) begin : g_segment
    localparam int COPY = segment / 16;
    localparam int RESET = segment / 4;

    logic [3:0] gclk_byte;
    logic [7:0] threshold_low;
    logic [7:0] threshold_middle;
    logic [2:0] threshold_high;
    logic [1:0] k_minus_1;

    for (genvar index = 0; index < 4; index++) begin : g_byte
      knn_clock_gate u_gate (.clk(aclk), .enable((segment_write[segment] & strobe[COPY][index]) | axi_reset[RESET]), .test_enable(scan_en), .gated_clk(gclk_byte[index]));
    end

    always_ff @(posedge gclk_byte[0])
      threshold_low <= segment_data[COPY][7:0];

    always_ff @(posedge gclk_byte[1])
      threshold_middle <= segment_data[COPY][15:8];

    always_ff @(posedge gclk_byte[2])
      threshold_high <= segment_data[COPY][18:16];

    always_ff @(posedge gclk_byte[3])
      k_minus_1 <= segment_data[COPY][20:19];

    assign config_k_minus_1[segment] = k_minus_1;
    assign config_threshold[segment] = {threshold_high, threshold_middle, threshold_low};
  end

endmodule
