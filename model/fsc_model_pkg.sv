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
  localparam int GAIN_UNITY     = 256;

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

  localparam logic [31:0] ID_VALUE          = 32'h4D53_4603;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
  localparam logic [31:0] CTRL_MASK         = 32'h0000_0003;
  localparam logic [31:0] GAIN_LIMITS_RESET = 32'h0100_0000;
  localparam logic [31:0] GAIN_LIMITS_MASK  = 32'h01FF_01FF;
  localparam logic [31:0] SMOOTH_RESET      = 32'h0000_0002;
  localparam logic [31:0] SMOOTH_MASK       = 32'h0000_0007;
  localparam int          CTRL_OFFSET_EN    = 1;
  localparam int          STATUS_LIMITED    = 3;

  // TAP instructions and data registers
  localparam logic [3:0]  IR_EXTEST       = 4'b0000;
  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_SAMPLE       = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE    = 32'h64D5_3001;
  localparam int          MBIST_DONE      = 0;
  localparam int          BSR_LENGTH      = 55;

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

  // Each limit above unity counts as unity before the two are compared
  function automatic int solve_gain(int gain, longint sum_min, longint sum_max,
                                    int gain_min, int gain_max, int smooth);
    longint target;
    int     low;
    int     high;
    int     step;
    if (sum_max == 0) begin
      return gain;
    end
    low    = (gain_min > GAIN_UNITY) ? GAIN_UNITY : gain_min;
    high   = (gain_max > GAIN_UNITY) ? GAIN_UNITY : gain_max;
    target = (longint'(256) * sum_min) / sum_max;
    if (target < longint'(low)) begin
      target = longint'(low);
    end
    if (target > longint'(high)) begin
      target = longint'(high);
    end
    step = (int'(target) - gain) >>> smooth;
    return gain + step;
  endfunction

  // Revision 1.5: a run that takes either limit above unity as unity sets
  // STATUS.LIMITED, whatever the sums, a run with S_max at 0 included
  function automatic bit gain_limited(int gain_min, int gain_max);
    return (gain_min > GAIN_UNITY) || (gain_max > GAIN_UNITY);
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
  // Boundary-scan register
  // ==========================================================================

  typedef logic [BSR_LENGTH-1:0] bsr_t;

  typedef enum logic [1:0] {CELL_OBSERVE, CELL_INPUT, CELL_OUTPUT, CELL_CONTROL} cell_kind_t;

  typedef enum logic [4:0] {
    PIN_CLK_CORE, PIN_RST_N, PIN_SCAN_EN, PIN_BP_DATA, PIN_BP_READY, PIN_BP_CLK,
    PIN_BP_VALID, PIN_VID_DATA, PIN_VID_VSYNC, PIN_VID_HSYNC, PIN_VID_DE, PIN_VID_CLK,
    PIN_SPI_SCK, PIN_SPI_CS_N, PIN_SPI_MOSI, PIN_SPI_MISO, PIN_SPI_MISO_EN
  } pin_t;

  typedef struct packed {
    pin_t       pin;
    logic [4:0] index;
    cell_kind_t kind;
  } bsr_cell_t;

  // Cell 0 is next to tdo, tdi enters cell 54
  function automatic bsr_cell_t bsr_cell(int c);
    case (c)
      0:       return '{PIN_CLK_CORE,    5'd0,  CELL_OBSERVE};
      1:       return '{PIN_RST_N,       5'd0,  CELL_INPUT};
      2:       return '{PIN_SCAN_EN,     5'd0,  CELL_INPUT};
      3:       return '{PIN_BP_DATA,     5'd15, CELL_OUTPUT};
      4:       return '{PIN_BP_DATA,     5'd14, CELL_OUTPUT};
      5:       return '{PIN_BP_DATA,     5'd13, CELL_OUTPUT};
      6:       return '{PIN_BP_DATA,     5'd12, CELL_OUTPUT};
      7:       return '{PIN_BP_DATA,     5'd11, CELL_OUTPUT};
      8:       return '{PIN_BP_DATA,     5'd10, CELL_OUTPUT};
      9:       return '{PIN_BP_DATA,     5'd9,  CELL_OUTPUT};
      10:      return '{PIN_BP_DATA,     5'd8,  CELL_OUTPUT};
      11:      return '{PIN_BP_DATA,     5'd7,  CELL_OUTPUT};
      12:      return '{PIN_BP_DATA,     5'd6,  CELL_OUTPUT};
      13:      return '{PIN_BP_READY,    5'd0,  CELL_INPUT};
      14:      return '{PIN_BP_CLK,      5'd0,  CELL_OUTPUT};
      15:      return '{PIN_BP_VALID,    5'd0,  CELL_OUTPUT};
      16:      return '{PIN_BP_DATA,     5'd5,  CELL_OUTPUT};
      17:      return '{PIN_BP_DATA,     5'd4,  CELL_OUTPUT};
      18:      return '{PIN_BP_DATA,     5'd3,  CELL_OUTPUT};
      19:      return '{PIN_BP_DATA,     5'd2,  CELL_OUTPUT};
      20:      return '{PIN_BP_DATA,     5'd1,  CELL_OUTPUT};
      21:      return '{PIN_BP_DATA,     5'd0,  CELL_OUTPUT};
      22:      return '{PIN_VID_DATA,    5'd14, CELL_INPUT};
      23:      return '{PIN_VID_DATA,    5'd15, CELL_INPUT};
      24:      return '{PIN_VID_DATA,    5'd16, CELL_INPUT};
      25:      return '{PIN_VID_DATA,    5'd17, CELL_INPUT};
      26:      return '{PIN_VID_DATA,    5'd18, CELL_INPUT};
      27:      return '{PIN_VID_DATA,    5'd19, CELL_INPUT};
      28:      return '{PIN_VID_DATA,    5'd20, CELL_INPUT};
      29:      return '{PIN_VID_DATA,    5'd21, CELL_INPUT};
      30:      return '{PIN_VID_DATA,    5'd22, CELL_INPUT};
      31:      return '{PIN_VID_DATA,    5'd23, CELL_INPUT};
      32:      return '{PIN_VID_VSYNC,   5'd0,  CELL_INPUT};
      33:      return '{PIN_VID_HSYNC,   5'd0,  CELL_INPUT};
      34:      return '{PIN_VID_DE,      5'd0,  CELL_INPUT};
      35:      return '{PIN_VID_CLK,     5'd0,  CELL_OBSERVE};
      36:      return '{PIN_VID_DATA,    5'd13, CELL_INPUT};
      37:      return '{PIN_VID_DATA,    5'd12, CELL_INPUT};
      38:      return '{PIN_VID_DATA,    5'd11, CELL_INPUT};
      39:      return '{PIN_VID_DATA,    5'd10, CELL_INPUT};
      40:      return '{PIN_VID_DATA,    5'd9,  CELL_INPUT};
      41:      return '{PIN_VID_DATA,    5'd8,  CELL_INPUT};
      42:      return '{PIN_VID_DATA,    5'd7,  CELL_INPUT};
      43:      return '{PIN_VID_DATA,    5'd6,  CELL_INPUT};
      44:      return '{PIN_VID_DATA,    5'd5,  CELL_INPUT};
      45:      return '{PIN_VID_DATA,    5'd4,  CELL_INPUT};
      46:      return '{PIN_VID_DATA,    5'd3,  CELL_INPUT};
      47:      return '{PIN_VID_DATA,    5'd2,  CELL_INPUT};
      48:      return '{PIN_VID_DATA,    5'd1,  CELL_INPUT};
      49:      return '{PIN_VID_DATA,    5'd0,  CELL_INPUT};
      50:      return '{PIN_SPI_SCK,     5'd0,  CELL_INPUT};
      51:      return '{PIN_SPI_CS_N,    5'd0,  CELL_INPUT};
      52:      return '{PIN_SPI_MOSI,    5'd0,  CELL_INPUT};
      53:      return '{PIN_SPI_MISO,    5'd0,  CELL_OUTPUT};
      54:      return '{PIN_SPI_MISO_EN, 5'd0,  CELL_CONTROL};
      default: return '{PIN_CLK_CORE,    5'd0,  CELL_OBSERVE};
    endcase
  endfunction

  function automatic bit bsr_reads_pin(int c);
    return bsr_cell(c).kind == CELL_OBSERVE || bsr_cell(c).kind == CELL_INPUT;
  endfunction

  function automatic bit bsr_drives_pin(int c);
    return bsr_cell(c).kind == CELL_OUTPUT || bsr_cell(c).kind == CELL_CONTROL;
  endfunction

  function automatic string bsr_cell_name(int c);
    bsr_cell_t entry;
    string     name;
    entry = bsr_cell(c);
    case (entry.pin)
      PIN_CLK_CORE:    name = "clk_core";
      PIN_RST_N:       name = "rst_n";
      PIN_SCAN_EN:     name = "scan_en";
      PIN_BP_DATA:     name = $sformatf("bp_data[%0d]", entry.index);
      PIN_BP_READY:    name = "bp_ready";
      PIN_BP_CLK:      name = "bp_clk";
      PIN_BP_VALID:    name = "bp_valid";
      PIN_VID_DATA:    name = $sformatf("vid_data[%0d]", entry.index);
      PIN_VID_VSYNC:   name = "vid_vsync";
      PIN_VID_HSYNC:   name = "vid_hsync";
      PIN_VID_DE:      name = "vid_de";
      PIN_VID_CLK:     name = "vid_clk";
      PIN_SPI_SCK:     name = "spi_sck";
      PIN_SPI_CS_N:    name = "spi_cs_n";
      PIN_SPI_MOSI:    name = "spi_mosi";
      PIN_SPI_MISO:    name = "spi_miso";
      default:         name = "spi_miso enable";
    endcase
    return $sformatf("cell %0d (%s)", c, name);
  endfunction

  typedef struct packed {
    logic        miso_enable;
    logic        miso;
    logic        valid;
    logic        clock;
    logic [15:0] data;
  } bsr_pins_t;

  // Output pins as the update stages drive them in EXTEST. Applied to a
  // mask of known stages, it gives the mask of known pins.
  function automatic bsr_pins_t bsr_output_pins(bsr_t update);
    bsr_pins_t pins;
    bsr_cell_t entry;
    pins = '0;
    for (int c = 0; c < BSR_LENGTH; c++) begin
      entry = bsr_cell(c);
      case (entry.pin)
        PIN_BP_DATA:     pins.data[entry.index] = update[c];
        PIN_BP_CLK:      pins.clock = update[c];
        PIN_BP_VALID:    pins.valid = update[c];
        PIN_SPI_MISO:    pins.miso = update[c];
        PIN_SPI_MISO_EN: pins.miso_enable = update[c];
        default: begin
        end
      endcase
    end
    return pins;
  endfunction

  // The register contents that drive the given output pins in EXTEST, with
  // every input cell at 0
  function automatic bsr_t bsr_outputs(logic [15:0] data, logic clock, logic valid,
                                       logic miso, logic enable);
    bsr_t      pattern;
    bsr_cell_t entry;
    for (int c = 0; c < BSR_LENGTH; c++) begin
      entry = bsr_cell(c);
      case (entry.pin)
        PIN_BP_DATA:     pattern[c] = data[entry.index];
        PIN_BP_CLK:      pattern[c] = clock;
        PIN_BP_VALID:    pattern[c] = valid;
        PIN_SPI_MISO:    pattern[c] = miso;
        PIN_SPI_MISO_EN: pattern[c] = enable;
        default:         pattern[c] = 1'b0;
      endcase
    end
    return pattern;
  endfunction

  // Counting sequence: cell c takes bit k of its own number, so that every
  // cell sees 0 and 1 and no two cells see the same series
  function automatic bsr_t bsr_counting(int k, bit complement);
    bsr_t pattern;
    for (int c = 0; c < BSR_LENGTH; c++) begin
      pattern[c] = ((c >> k) & 1) ^ complement;
    end
    return pattern;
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
    bit     limited;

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
      limited     = 1'b0;
    endfunction

    // Solver run and offset sampling at a frame start marker
    function void frame_start(bit offset_en_cfg, int gain_min, int gain_max, int smooth);
      gain        = solve_gain(gain, sum_min, sum_max, gain_min, gain_max, smooth);
      limited     = limited | gain_limited(gain_min, gain_max);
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
