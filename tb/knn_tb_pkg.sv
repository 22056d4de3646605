// Register map, scoring and random numbers for the knn_scorer testbench.
`timescale 1ns/1ps

package knn_tb_pkg;

  // INTERFACE FIGURES
  localparam int LANES = 8;
  localparam int GROUPS = 64 / LANES;
  localparam int LATENCY = 7 + GROUPS;
  localparam int SEGMENTS = 32;
  localparam int REFERENCES = 64;
  localparam int WINDOW_LIMIT = 24;                  // clk edges from H to a window response
  localparam bit [31:0] ID_VALUE = 32'h4B4E_0803;
  localparam int FLAGGED_BIT = 17;                   // STATUS.FLAGGED
  localparam bit [18:0] THRESHOLD_RESET = 19'h7FFFF;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // ADDRESS MAP
  localparam bit [15:0] ID_ADDRESS = 16'h0000;
  localparam bit [15:0] STATUS_ADDRESS = 16'h0004;
  localparam bit [15:0] SEGMENT_BASE = 16'h0100;
  localparam bit [15:0] WINDOW_BASE = 16'h8000;

  typedef enum int {
    TARGET_ID,
    TARGET_STATUS,
    TARGET_SEGMENT,
    TARGET_WINDOW,
    TARGET_NONE
  } target_t;

  typedef struct {
    target_t target;
    int      segment;
    int      reference;
    int      half;
  } decoded_t;

  function automatic decoded_t decode(bit [15:0] address);
    decoded_t result;
    result.target = TARGET_NONE;
    result.segment = 0;
    result.reference = 0;
    result.half = 0;
    if (address[1:0] != 2'b00)
      return result;
    if (address == ID_ADDRESS) begin
      result.target = TARGET_ID;
    end else if (address == STATUS_ADDRESS) begin
      result.target = TARGET_STATUS;
    end else if (address >= SEGMENT_BASE && address < SEGMENT_BASE + 16'd128) begin
      result.target = TARGET_SEGMENT;
      result.segment = int'(address - SEGMENT_BASE) / 4;
    end else if (address >= WINDOW_BASE && address <= 16'hBFFF) begin
      result.target = TARGET_WINDOW;
      result.segment = int'(address[13:9]);
      result.reference = int'(address[8:3]);
      result.half = int'(address[2]);
    end
    return result;
  endfunction

  function automatic bit [15:0] segment_address(int segment);
    return SEGMENT_BASE + 16'(4 * segment);
  endfunction

  function automatic bit [15:0] window_address(int segment, int reference, int half);
    return WINDOW_BASE + 16'(512 * segment + 8 * reference + 4 * half);
  endfunction

  function automatic bit [31:0] segment_value(int k, bit [18:0] threshold);
    return {6'd0, 2'(k - 1), 5'd0, threshold};
  endfunction

  // SCORING
  function automatic int unsigned distance(bit [63:0] pixel, bit [63:0] reference);
    int unsigned sum = 0;
    for (int channel = 0; channel < 8; channel++) begin
      int difference = int'($signed(pixel[8*channel +: 8])) - int'($signed(reference[8*channel +: 8]));
      sum += int'(difference * difference);
    end
    return sum;
  endfunction

  // k-th smallest of the 64 distances, equal values counted separately
  function automatic int unsigned kth_distance(bit [63:0] pixel, bit [63:0] references [REFERENCES], int k, int count);
    int unsigned smallest [4];
    for (int rank = 0; rank < 4; rank++)
      smallest[rank] = 32'hFFFF_FFFF;
    for (int reference = 0; reference < count; reference++) begin
      int unsigned value = distance(pixel, references[reference]);
      for (int rank = 0; rank < 4; rank++) begin
        if (value < smallest[rank]) begin
          for (int later = 3; later > rank; later--)
            smallest[later] = smallest[later - 1];
          smallest[rank] = value;
          break;
        end
      end
    end
    return smallest[k - 1];
  endfunction

  function automatic int unsigned square_root(int unsigned value);
    int unsigned root = int'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root;
  endfunction

  // Eight channel differences (0 to 255) whose squares add up to the target. The first five are taken
  // greedily and the last three searched, and the fifth is lowered until the rest can be found, because
  // numbers of the form 4^a(8b+7) are not sums of three squares.
  function automatic bit [63:0] differences_for(int unsigned target, output bit found);
    bit [63:0] result = '0;
    found = 1'b0;
    for (int lowered = 0; lowered < 256 && !found; lowered++) begin
      int unsigned remaining = target;
      bit usable = 1'b1;
      for (int channel = 0; channel < 5; channel++) begin
        int unsigned value = square_root(remaining);
        if (value > 255)
          value = 255;
        if (channel == 4) begin
          if (int'(value) < lowered)
            usable = 1'b0;
          else
            value -= lowered;
        end
        result[8*channel +: 8] = 8'(value);
        remaining -= value * value;
      end
      if (!usable || remaining > 3 * 255 * 255)
        continue;
      for (int unsigned first = 0; first <= 255 && !found; first++) begin
        if (first * first > remaining)
          break;
        for (int unsigned second = first; second <= 255 && !found; second++) begin
          int unsigned rest;
          int unsigned third;
          if (first * first + second * second > remaining)
            break;
          rest = remaining - first * first - second * second;
          third = square_root(rest);
          if (third * third == rest && third <= 255) begin
            result[63:40] = {8'(third), 8'(second), 8'(first)};
            found = 1'b1;
          end
        end
      end
    end
    return result;
  endfunction

  // RANDOM NUMBERS
  // splitmix64 rather than $urandom, which a gate simulation reseeds, so that a seed gives one stimulus everywhere
  function automatic bit [63:0] mix64(bit [63:0] state);
    bit [63:0] value = state;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

endpackage
