// Nearest-neighbour outlier scorer: k-th smallest squared distance of a pixel to its segment's references.
module knn_scorer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [63:0] pix_data,
  input  logic [4:0]  pix_seg,
  output logic        pix_ready,

  output logic        score_valid,
  output logic [18:0] score_dist,
  output logic        score_flag,
  output logic [4:0]  score_seg,

  input  logic        aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow replaces the flops with scan flops and stitches the chains to these pins.
  assign scan_out = '0;

  // RESETS

  logic        core_released;
  logic [1:0]  core_in_reset;           // 0 register port, 1 input stage, threshold and flagged scores
  logic [10:0] core_reset;              // 0-4 input stage, 5 lanes 0-3, 6 lanes 4-7, 7 sorter, 8-10 threshold
  logic        axi_released;
  logic [4:0]  axi_in_reset;            // 0 port control and input stage, 1-4 segment write data
  logic [16:0] axi_reset;               // 0-7 segment registers, 8-15 read data nibbles, 16 port control

  knn_reset_sync #(.DEPTH(3), .COPIES(11), .INDICATOR_COPIES(2)) u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .released(core_released),
    .in_reset(core_in_reset),
    .logic_reset(core_reset)
  );

  knn_reset_sync #(.DEPTH(2), .COPIES(17), .INDICATOR_COPIES(5)) u_axi_reset (
    .clk(aclk),
    .reset_n(s_axi_aresetn),
    .released(axi_released),
    .in_reset(axi_in_reset),
    .logic_reset(axi_reset)
  );

  // INPUT STAGE

  logic [63:0]      pixel;
  logic             copy_load;
  logic             read_valid;
  logic             group_valid;
  logic             group_first;
  logic             group_last;
  logic             lookup_load;
  logic [1:0][4:0]  lookup_segment;
  logic             last_group;
  logic [7:0]       sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [63:0]      sram_write_data;
  logic [7:0][63:0] sram_read_data;
  logic             window_request;
  logic             window_write;
  logic [2:0]       window_sram;
  logic [7:0]       window_word;
  logic             window_half;
  logic [1:0][7:0]  window_byte_enable;
  logic [31:0]      window_data;
  logic             window_done;
  logic [31:0]      window_read_data;
  logic [15:0]      score_count;
  logic             busy;
  logic             flagged;
  logic             status_taken;
  logic             status_selected;
  logic             read_done;

  knn_input #(.LANES(LANES)) u_input (
    .clk(clk),
    .core_reset(core_reset[4:0]),
    .core_released(core_released),
    .core_in_reset(core_in_reset[1]),
    .axi_in_reset(axi_in_reset[0]),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_seg(pix_seg),
    .pix_ready(pix_ready),
    .pixel(pixel),
    .copy_load(copy_load),
    .read_valid(read_valid),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_last(group_last),
    .lookup_load(lookup_load),
    .lookup_segment(lookup_segment),
    .last_group(last_group),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .window_request(window_request),
    .window_write(window_write),
    .window_sram(window_sram),
    .window_word(window_word),
    .window_half(window_half),
    .window_byte_enable(window_byte_enable),
    .window_data(window_data),
    .window_done(window_done),
    .window_read_data(window_read_data),
    .score_count(score_count),
    .busy(busy)
  );

  // REFERENCE SRAMS

  for (genvar sram = 0; sram < 8; sram++) begin : g_sram
    knn_sram u_sram (
      .clk(clk),
      .chip_enable(sram_enable[sram]),
      .write_enable(sram_write),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(sram_read_data[sram])
    );
  end

  // DISTANCE LANES

  logic [LANES-1:0][18:0] distance;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] read_data;

    if (LANES == 8) begin : g_direct
      assign read_data = sram_read_data[lane];
    end else begin : g_bank
      logic [3:0] bank_select;          // one copy per 16 bits

      // SRAM lane + 4 is enabled exactly in odd groups, so its enable, delayed to the read
      // cycle, selects the bank.
      always_ff @(posedge clk)
        bank_select <= {4{sram_enable[lane + 4]}};

      for (genvar part = 0; part < 4; part++) begin : g_part
        assign read_data[16*part +: 16] = bank_select[part] ? sram_read_data[lane + 4][16*part +: 16] : sram_read_data[lane][16*part +: 16];
      end
    end

    knn_lane u_lane (
      .clk(clk),
      .core_reset(core_reset[5 + lane * 2 / LANES]),
      .scan_en(scan_en),
      .copy_load(copy_load),
      .pixel(pixel),
      .read_valid(read_valid),
      .read_data(read_data),
      .distance(distance[lane])
    );
  end

  // SORT, MERGE AND SCORE

  logic [3:0][18:0] smallest;
  logic             sorted_valid;
  logic [4:0]       sorted_first;
  logic             sorted_last;
  logic [7:0][18:0] candidate;
  logic [7:0][3:0]  candidate_rank;
  logic             first_group;
  logic [31:0][1:0]  config_k_minus_1;
  logic [31:0][18:0] config_threshold;

  knn_sorter #(.LANES(LANES)) u_sorter (
    .clk(clk),
    .core_reset(core_reset[7]),
    .scan_en(scan_en),
    .distance(distance),
    .in_valid(group_valid),
    .in_first(group_first),
    .in_last(group_last),
    .smallest(smallest),
    .out_valid(sorted_valid),
    .out_first(sorted_first),
    .out_last(sorted_last)
  );

  knn_merge u_merge (
    .clk(clk),
    .scan_en(scan_en),
    .smallest(smallest),
    .in_valid(sorted_valid),
    .in_first(sorted_first),
    .in_last(sorted_last),
    .candidate(candidate),
    .candidate_rank(candidate_rank),
    .last_group(last_group),
    .first_group(first_group)
  );

  knn_threshold u_threshold (
    .clk(clk),
    .core_reset(core_reset[10:8]),
    .scan_en(scan_en),
    .core_in_reset(core_in_reset[1]),
    .lookup_load(lookup_load),
    .lookup_segment(lookup_segment),
    .config_k_minus_1(config_k_minus_1),
    .config_threshold(config_threshold),
    .first_group(first_group),
    .last_group(last_group),
    .candidate(candidate),
    .candidate_rank(candidate_rank),
    .score_valid(score_valid),
    .score_dist(score_dist),
    .score_flag(score_flag),
    .score_seg(score_seg)
  );

  // REGISTER PORT

  knn_regport #(.LANES(LANES)) u_regport (
    .aclk(aclk),
    .axi_reset(axi_reset),
    .axi_in_reset(axi_in_reset),
    .core_in_reset(core_in_reset[0]),
    .scan_en(scan_en),
    .axi_released(axi_released),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .config_k_minus_1(config_k_minus_1),
    .config_threshold(config_threshold),
    .window_request(window_request),
    .window_write(window_write),
    .window_sram(window_sram),
    .window_word(window_word),
    .window_half(window_half),
    .window_byte_enable(window_byte_enable),
    .window_data(window_data),
    .window_done(window_done),
    .window_read_data(window_read_data),
    .score_count(score_count),
    .busy(busy),
    .flagged(flagged),
    .status_taken(status_taken),
    .status_selected(status_selected),
    .read_done(read_done)
  );

  // FLAGGED SCORES

  knn_flagged u_flagged (
    .clk(clk),
    .aclk(aclk),
    .core_in_reset(core_in_reset[1]),
    .score_valid(score_valid),
    .score_flag(score_flag),
    .status_taken(status_taken),
    .status_selected(status_selected),
    .read_done(read_done),
    .flagged(flagged)
  );

endmodule
