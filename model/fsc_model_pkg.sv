// ============================================================================
// fsc_model_pkg.sv : reference model of the Monsaraz-FSC video path
// ============================================================================

package fsc_model_pkg;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int MAX_WIDTH      = 960;
  localparam int MAX_HEIGHT     = 540;
  localparam int LANES          = 4;
  localparam int PLANES         = 6;
  localparam int OFFSET_DEFAULT = 2;

  // Register map
  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_GAIN_LIMITS   = 7'h02;
  localparam logic [6:0] ADDR_SMOOTH        = 7'h03;
  localparam logic [6:0] ADDR_STATUS        = 7'h04;
  localparam logic [6:0] ADDR_FRAME_SIZE    = 7'h05;
  localparam logic [6:0] ADDR_LINE_PERIOD   = 7'h06;
  localparam logic [6:0] ADDR_GAIN          = 7'h07;
  localparam logic [6:0] ADDR_PIXEL_COUNT   = 7'h08;
  localparam logic [6:0] ADDR_ACTIVE_CYCLES = 7'h09;
  localparam logic [6:0] ADDR_COUNT_CLEAR   = 7'h0A;
  localparam logic [6:0] ADDR_FRAME_COUNT   = 7'h0B;

  localparam logic [31:0] ID_VALUE          = 32'h4D53_4601;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_0003;
  localparam logic [31:0] GAIN_LIMITS_RESET = 32'h0100_0000;
  localparam logic [31:0] GAIN_LIMITS_MASK  = 32'h01FF_01FF;
  localparam logic [31:0] SMOOTH_RESET      = 32'h0000_0002;
  localparam logic [31:0] SMOOTH_MASK       = 32'h0000_0007;
  localparam int          CTRL_OFFSET_EN    = 1;

  // TAP instructions and data registers
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h14D5_3001;
  localparam int          MBIST_DONE      = 0;

  typedef logic [23:0] pixel_t;
  typedef logic [15:0] beat_t;

  // ==========================================================================
  // Decomposition
  // ==========================================================================

  function automatic int min3(int a, int b, int c);
    int result;
    result = (a < b) ? a : b;
    return (result < c) ? result : c;
  endfunction

  function automatic int max3(int a, int b, int c);
    int result;
    result = (a > b) ? a : b;
    return (result > c) ? result : c;
  endfunction

  // Lane l of the result sits at bits [8l+7:8l]: red, green, blue, white
  function automatic logic [31:0] decompose(pixel_t pixel, int gain);
    int red;
    int green;
    int blue;
    int minimum;
    int white;
    red     = int'(pixel[23:16]);
    green   = int'(pixel[15:8]);
    blue    = int'(pixel[7:0]);
    minimum = min3(red, green, blue);
    white   = (gain * minimum + 128) >> 8;
    return {8'(white), 8'(blue - white), 8'(green - white), 8'(red - white)};
  endfunction

  // ==========================================================================
  // Gain solver
  // ==========================================================================

  function automatic int solve_gain(int gain, longint sum_min, longint sum_max,
                                    int gain_min, int gain_max, int smooth);
    longint target;
    int     step;
    if (sum_max == 0) begin
      return gain;
    end
    target = (longint'(256) * sum_min) / sum_max;
    if (target < longint'(gain_min)) begin
      target = longint'(gain_min);
    end
    if (target > longint'(gain_max)) begin
      target = longint'(gain_max);
    end
    step = (int'(target) - gain) >>> smooth;
    return gain + step;
  endfunction

  // ==========================================================================
  // Threshold offset
  // ==========================================================================

  function automatic int threshold_offset(int frame_count, int lane, bit offset_en);
    int table_value[4];
    table_value = '{2, 0, 3, 1};
    if (!offset_en) begin
      return OFFSET_DEFAULT;
    end
    return table_value[(frame_count + lane) % 4];
  endfunction

  // ==========================================================================
  // Line format
  // ==========================================================================

  function automatic int beats_per_plane(int width);
    return (width + 15) / 16;
  endfunction

  function automatic int beats_per_line(int width);
    return 1 + LANES * PLANES * beats_per_plane(width);
  endfunction

  function automatic beat_t header_beat(bit top, int width, int index);
    return {top, 10'(width), 5'(index)};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // ==========================================================================
  // Video path
  // ==========================================================================

  // One object follows the core from rst_n: frame_start for every frame
  // start marker that reaches the core, line for every line that ends
  // normally. Input resumes only at a frame start after a discarded line, so
  // that line needs no call of its own.
  class fsc_model;

    int     gain;
    longint sum_min;
    longint sum_max;
    int     frame_count;
    bit     offset_en;
    bit     top_pending;
    int     above_width;
    int     above_error[LANES][MAX_WIDTH];

    function new();
      reset();
    endfunction

    function void reset();
      gain        = 0;
      sum_min     = 0;
      sum_max     = 0;
      frame_count = 0;
      offset_en   = 1'b1;
      top_pending = 1'b1;
      above_width = 0;
    endfunction

    // Solver run and offset sampling at a frame start marker
    function void frame_start(bit offset_en_cfg, int gain_min, int gain_max, int smooth);
      gain        = solve_gain(gain, sum_min, sum_max, gain_min, gain_max, smooth);
      sum_min     = 0;
      sum_max     = 0;
      frame_count = frame_count + 1;
      offset_en   = offset_en_cfg;
      top_pending = 1'b1;
      above_width = 0;
    endfunction

    // Dither one complete line and append its beats, header first
    function void line(const ref pixel_t pixels[$], input int index, ref beat_t beats[$]);
      int          width;
      logic [31:0] lanes;
      int          value;
      int          offset;
      int          left;
      int          above;
      int          above_right;
      int          above_left;
      int          diffused;
      int          level;
      int          quantized;
      int          row_error[LANES][MAX_WIDTH];
      logic [5:0]  result[LANES][MAX_WIDTH];
      beat_t       beat;

      width = (pixels.size() > MAX_WIDTH) ? MAX_WIDTH : pixels.size();

      // Statistics and error diffusion
      for (int x = 0; x < width; x++) begin
        sum_min = sum_min + longint'(min3(int'(pixels[x][23:16]), int'(pixels[x][15:8]), int'(pixels[x][7:0])));
        sum_max = sum_max + longint'(max3(int'(pixels[x][23:16]), int'(pixels[x][15:8]), int'(pixels[x][7:0])));
        lanes   = decompose(pixels[x], gain);
        for (int lane = 0; lane < LANES; lane++) begin
          value       = int'(lanes[8*lane +: 8]);
          offset      = threshold_offset(frame_count, lane, offset_en);
          left        = (x > 0) ? row_error[lane][x-1] : 0;
          above       = (x < above_width) ? above_error[lane][x] : 0;
          above_right = (x + 1 < above_width) ? above_error[lane][x+1] : 0;
          above_left  = (x > 0 && x - 1 < above_width) ? above_error[lane][x-1] : 0;
          diffused    = (7 * left + 5 * above + 3 * above_right + above_left) >>> 4;
          level       = value + diffused;
          quantized   = clamp((level + offset) >>> 2, 0, 63);
          row_error[lane][x] = clamp(level - 4 * quantized, -128, 127);
          result[lane][x]    = 6'(quantized);
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        for (int x = 0; x < width; x++) begin
          above_error[lane][x] = row_error[lane][x];
        end
      end
      above_width = width;

      // Header and bitplanes
      beats.push_back(header_beat(top_pending, width, index));
      top_pending = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int plane = 0; plane < PLANES; plane++) begin
          for (int k = 0; k < beats_per_plane(width); k++) begin
            beat = '0;
            for (int i = 0; i < 16; i++) begin
              if (16 * k + i < width) begin
                beat[i] = result[lane][16*k+i][plane];
              end
            end
            beats.push_back(beat);
          end
        end
      end
    endfunction

  endclass

endpackage
