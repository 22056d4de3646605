// Pixel input stage: acceptance, SRAM addressing, group flags, status counters and the reference window.
module knn_input #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic [4:0]       core_reset,          // 0 control, 1 SRAM access, 2 group flags, 3-4 status
  input  logic             core_released,       // rst_n and its last two samples are high
  input  logic             core_in_reset,
  input  logic             axi_in_reset,
  input  logic             scan_en,

  input  logic             pix_valid,
  input  logic [63:0]      pix_data,
  input  logic [4:0]       pix_seg,
  output logic             pix_ready,

  output logic [63:0]      pixel,
  output logic             copy_load,
  output logic             read_valid,
  output logic             group_valid,
  output logic             group_first,
  output logic             group_last,
  output logic             lookup_load,
  output logic [1:0][4:0]  lookup_segment,      // one copy per 16 segments
  input  logic             last_group,

  output logic [7:0]       sram_enable,
  output logic             sram_write,
  output logic [7:0]       sram_address,
  output logic [63:0]      sram_write_data,
  input  logic [7:0][63:0] sram_read_data,

  input  logic             window_request,
  input  logic             window_write,
  input  logic [2:0]       window_sram,
  input  logic [7:0]       window_word,
  input  logic             window_half,
  input  logic [1:0][7:0]  window_byte_enable,  // one copy per half of each byte
  input  logic [31:0]      window_data,
  output logic             window_done,
  output logic [31:0]      window_read_data,

  output logic [15:0]      score_count,
  output logic             busy
);

  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // ACCEPTANCE

  // The issuing flag and the segment have copies, loaded alike and each driving a fixed share of the loads, which
  // keeps every flop within the fanout limit.
  logic                  accept;
  logic                  accepted;
  logic                  issuing;
  logic                  issuing_address; // copy for the SRAM address register
  logic [GROUP_BITS-1:0] group;
  logic [GROUPS-3:0]     recent;        // acceptances at the last GROUPS - 2 edges
  logic [4:0]            segment;         // SRAM address, and the lookup of segments 0 to 15
  logic [4:0]            segment_lookup;  // copy for the lookup of segments 16 to 31
  logic                  gclk_pixel;

  assign accept = pix_valid & pix_ready;

  // The spacing rule counts pixels dropped by a core reset too, so the acceptance history
  // has no reset. It fills with zeros while the reset holds pix_ready low, which clears it
  // at power-up when rst_n is low for GROUPS - 3 edges or more.
  always_ff @(posedge clk)
    recent <= {recent[GROUPS-4:0], accept};

  always_ff @(posedge clk)
    pix_ready <= core_released & ~axi_in_reset & ~window_request & ~accept & ~(|recent);

  // The A0 registers follow the pins while pix_ready is high and hold from the acceptance on.
  knn_clock_gate u_gate_pixel (.clk(clk), .enable(pix_ready), .test_enable(scan_en), .gated_clk(gclk_pixel));

  always_ff @(posedge gclk_pixel) begin
    pixel <= pix_data;
    segment <= pix_seg;
    segment_lookup <= pix_seg;
  end

  assign lookup_load = accepted;
  assign lookup_segment = {segment_lookup, segment};

  // GROUP COUNTER

  always_ff @(posedge clk) begin
    if (core_reset[0]) begin
      accepted <= 1'b0;
      issuing <= 1'b0;
      issuing_address <= 1'b0;
      group <= '0;
    end else begin
      accepted <= accept;
      if (accept) begin
        issuing <= 1'b1;
        issuing_address <= 1'b1;
        group <= '0;
      end else if (issuing) begin
        issuing <= group != GROUP_BITS'(GROUPS - 1);
        issuing_address <= group != GROUP_BITS'(GROUPS - 1);
        group <= group + 1'b1;
      end
    end
  end

  // WINDOW ENGINE

  logic window_waiting;
  logic window_reading;
  logic window_merging;
  logic window_idle;
  logic window_start;
  logic window_commit;

  assign window_idle = ~(window_waiting | window_reading | window_merging | window_done);

  // The window read is loaded into A1 once no pixel is issuing, and the merge follows two
  // edges later. A request that falls early abandons the access at any step.
  assign window_start = window_waiting & window_request & ~issuing;
  assign window_commit = window_merging & window_request;

  always_ff @(posedge clk) begin
    if (core_reset[0]) begin
      window_waiting <= 1'b0;
      window_reading <= 1'b0;
      window_merging <= 1'b0;
      window_done <= 1'b0;
    end else begin
      window_waiting <= window_request & (window_idle | (window_waiting & issuing));
      window_reading <= window_start;
      window_merging <= window_request & window_reading;
      window_done <= window_request & (window_merging | window_done);
    end
  end

  // A1 SRAM ACCESS

  logic [7:0] bank_enable;
  logic [7:0] window_enable;
  logic       write_commit;

  // With four lanes, SRAMs 0 to 3 serve even groups and SRAMs 4 to 7 odd groups.
  for (genvar sram = 0; sram < 8; sram++) begin : g_enable
    if (LANES == 8) begin : g_all
      assign bank_enable[sram] = 1'b1;
    end else begin : g_bank
      assign bank_enable[sram] = (sram >= 4) == group[0];
    end
    assign window_enable[sram] = window_sram == 3'(sram);
  end

  assign write_commit = window_commit & window_write;

  always_ff @(posedge clk) begin
    if (core_reset[1]) begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= ({8{issuing}} & bank_enable) | ({8{window_start | write_commit}} & window_enable);
      sram_write <= write_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing_address)
      sram_address <= {segment, group[GROUP_BITS-1 -: 3]};
    else if (window_start)
      sram_address <= window_word;
  end

  // WINDOW DATA

  logic [7:0][7:0] word_select;         // one copy per byte of read data
  logic [1:0]      half_select;         // one copy per 16 bits of the returned half
  logic [63:0]     stored_word;
  logic [63:0]     merged_word;
  logic            gclk_window;

  always_ff @(posedge clk) begin
    for (int sram = 0; sram < 8; sram++)
      word_select[sram] <= {8{window_enable[sram]}};
    half_select <= {2{window_half}};
  end

  // A read leaves every byte enable low, so the register takes the stored word as it is.
  always_comb begin
    stored_word = '0;
    for (int sram = 0; sram < 8; sram++)
      for (int index = 0; index < 8; index++)
        stored_word[8*index +: 8] = stored_word[8*index +: 8] | ({8{word_select[sram][index]}} & sram_read_data[sram][8*index +: 8]);
    for (int index = 0; index < 8; index++)
      for (int half = 0; half < 2; half++)
        merged_word[8*index + 4*half +: 4] = window_byte_enable[half][index] ? window_data[8*(index % 4) + 4*half +: 4] : stored_word[8*index + 4*half +: 4];
  end

  knn_clock_gate u_gate_window (.clk(clk), .enable(window_commit), .test_enable(scan_en), .gated_clk(gclk_window));

  always_ff @(posedge gclk_window)
    sram_write_data <= merged_word;

  for (genvar part = 0; part < 2; part++) begin : g_read_half
    assign window_read_data[16*part +: 16] = half_select[part] ? sram_write_data[32 + 16*part +: 16] : sram_write_data[16*part +: 16];
  end

  // GROUP FLAGS

  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [3:0] stage_valid;              // SRAM, L1, L2 and L3
  logic [3:0] stage_first;
  logic [3:0] stage_last;

  always_ff @(posedge clk) begin
    if (core_reset[2]) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      issue_valid <= issuing;
      issue_first <= issuing & (group == '0);
      issue_last <= issuing & (group == GROUP_BITS'(GROUPS - 1));
      stage_valid <= {stage_valid[2:0], issue_valid};
      stage_first <= {stage_first[2:0], issue_first};
      stage_last <= {stage_last[2:0], issue_last};
    end
  end

  assign copy_load = issue_first;
  assign read_valid = stage_valid[0];
  assign group_valid = stage_valid[3];
  assign group_first = stage_first[3];
  assign group_last = stage_last[3];

  // STATUS

  logic        score_given;
  logic [15:0] score_count_next;
  logic [1:0]  in_flight;

  // Same condition as the score register's valid bit, so SCORES counts at the edge that
  // raises score_valid.
  assign score_given = last_group & ~core_in_reset;
  assign score_count_next = score_count + 16'(score_given);

  always_ff @(posedge clk) begin
    if (core_reset[3])
      score_count[7:0] <= '0;
    else
      score_count[7:0] <= score_count_next[7:0];
    if (core_reset[4])
      score_count[15:8] <= '0;
    else
      score_count[15:8] <= score_count_next[15:8];
  end

  always_ff @(posedge clk) begin
    if (core_reset[0])
      in_flight <= '0;
    else
      in_flight <= in_flight + 2'(accept) - 2'(score_given);
  end

  assign busy = |in_flight;

endmodule
