// Distance lane: exact squared distance from the pixel to one reference per cycle.
module knn_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        copy_load,
  input  logic [63:0] pixel,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic [18:0] distance
);

  // PIXEL COPY

  logic        gclk_copy;
  logic [63:0] pixel_copy;

  knn_clock_gate u_gate_copy (.clk(clk), .enable(copy_load), .test_enable(scan_en), .gated_clk(gclk_copy));

  // The copy holds for a whole pixel period, so every group of the pixel meets the same vector.
  always_ff @(posedge gclk_copy)
    pixel_copy <= pixel;

  // STAGE VALIDS

  logic difference_valid;
  logic square_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      difference_valid <= 1'b0;
      square_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
      square_valid <= difference_valid;
    end
  end

  // L1 ABSOLUTE DIFFERENCES

  logic [7:0][7:0] magnitude_next;
  logic [7:0][7:0] magnitude;
  logic            gclk_difference;

  // Both subtractions run in parallel and the sign of the first picks the positive one.
  // The backward result is only used when it lies in 1 to 255, so 8 bits hold it.
  for (genvar channel = 0; channel < 8; channel++) begin : g_difference
    logic [7:0] pixel_channel;
    logic [7:0] reference_channel;
    logic [8:0] forward;
    logic [7:0] backward;

    assign pixel_channel = pixel_copy[8*channel +: 8];
    assign reference_channel = read_data[8*channel +: 8];
    assign forward = {pixel_channel[7], pixel_channel} - {reference_channel[7], reference_channel};
    assign backward = reference_channel - pixel_channel;
    assign magnitude_next[channel] = forward[8] ? backward : forward[7:0];
  end

  knn_clock_gate u_gate_difference (.clk(clk), .enable(read_valid), .test_enable(scan_en), .gated_clk(gclk_difference));

  always_ff @(posedge gclk_difference)
    magnitude <= magnitude_next;

  // L2 SQUARES

  logic [7:0][15:0] product;
  logic [7:0][14:0] square_next;
  logic [7:0][14:0] square;             // bit 1 of a square is always zero and is not stored
  logic             gclk_square;

  for (genvar channel = 0; channel < 8; channel++) begin : g_square
    assign product[channel] = magnitude[channel] * magnitude[channel];
    assign square_next[channel] = {product[channel][15:2], product[channel][0]};
  end

  knn_clock_gate u_gate_square (.clk(clk), .enable(difference_valid), .test_enable(scan_en), .gated_clk(gclk_square));

  always_ff @(posedge gclk_square)
    square <= square_next;

  // L3 SUM

  logic [18:0] distance_next;
  logic        gclk_distance;

  always_comb begin
    distance_next = '0;
    for (int channel = 0; channel < 8; channel++)
      distance_next = distance_next + {3'b000, square[channel][14:1], 1'b0, square[channel][0]};
  end

  knn_clock_gate u_gate_distance (.clk(clk), .enable(square_valid), .test_enable(scan_en), .gated_clk(gclk_distance));

  always_ff @(posedge gclk_distance)
    distance <= distance_next;

endmodule
