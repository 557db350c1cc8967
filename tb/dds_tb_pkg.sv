`timescale 1ns/1ps
// Daydream-DDS testbench model

package dds_tb_pkg;

  localparam int LANES = dds_pkg::SAMPLE_LANES;
  localparam int GROUP = (LANES > 2) ? LANES : 2;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CONFIG = 12'h008;
  localparam logic [11:0] ADDR_JOB_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_JOB_PIXELS = 12'h010;
  localparam logic [11:0] ADDR_ID = 12'h014;

  localparam logic [31:0] CONFIG_MASK = 32'h03FF_F33F;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_003F;
  localparam int CONFIG_RELU = 9;
  localparam logic [31:0] ID_EXPECTED = {16'h0DD5, 8'h02, 8'(LANES)};

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int START_IGNORED = 3;
  localparam int CORE_RESET = 4;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Stream tags
  localparam logic [1:0] TAG_OFFSET = 2'd0;
  localparam logic [1:0] TAG_PARAM_LOW = 2'd1;
  localparam logic [1:0] TAG_PARAM_HIGH = 2'd2;
  localparam logic [1:0] TAG_PARAM_ADDRESS = 2'd3;

  typedef struct packed {
    logic [31:0] job;
    logic [1:0] tag;
    logic [127:0] data;
  } beat_t;

  // Scoreboard entry
  typedef struct packed {
    logic [31:0] job;
    logic [31:0] index;
    logic [63:0] data;
  } expected_t;

  typedef enum int {
    SINK_READY,
    SINK_RANDOM,
    SINK_BURSTS,
    SINK_MANUAL
  } sink_mode_t;

  typedef enum int {
    ORDER_TOGETHER,
    ORDER_ADDRESS_FIRST,
    ORDER_DATA_FIRST
  } write_order_t;

  typedef enum int {
    OFFSETS_ZERO,
    OFFSETS_RANDOM,
    OFFSETS_INTEGER,
    OFFSETS_EXTREME,
    OFFSETS_OUTWARD,
    OFFSETS_SMOOTH,
    OFFSETS_DILATED,
    OFFSETS_MIXED,
    OFFSETS_PAIRED,
    OFFSETS_CLASH,
    OFFSETS_CLASH_TAIL
  } offset_mode_t;

  typedef enum int {
    PIXELS_RANDOM,
    PIXELS_EXTREME,
    PIXELS_SMALL
  } pixel_mode_t;

  typedef enum int {
    PARAMS_TYPICAL,
    PARAMS_EXTREME,
    PARAMS_ROUNDING
  } param_mode_t;

  // Deterministic generator (xorshift64*)
  class random_source;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] wide();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  // Arithmetic of one sample position and requantization
  function automatic int clamp_offset(logic signed [15:0] offset);
    int value;
    value = int'(offset);
    if (value < -128) return -128;
    if (value > 128) return 128;
    return value;
  endfunction

  function automatic logic [7:0] requantize(int acc, int scale, int shift);
    longint product;
    longint rounded;
    product = longint'(acc) * longint'(scale);
    if (shift == 0) rounded = product;
    else rounded = (product + (64'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 127) return 8'h7F;
    if (rounded < -128) return 8'h80;
    return rounded[7:0];
  endfunction

  // One channel group of the parameter memory
  class param_group;
    int kernel[9][8];
    int bias[8];
    int scale[8];
    int shift[8];
    bit [255:0] words[4];

    function void generate_fields(random_source rng, param_mode_t mode);
      int kind;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 9; t++) kernel[t][c] = rng.range(-128, 127);
        bias[c] = rng.range(-200000, 200000);
        scale[c] = rng.range(1, 65535);
        shift[c] = $clog2(scale[c] + 1) + 15 + rng.range(-3, 3);
        kind = (mode == PARAMS_TYPICAL) ? 0 : rng.range(0, 9);
        if (mode == PARAMS_ROUNDING) kind = 10;
        case (kind)
          1: bias[c] = 32'sh7FFF_FF00 - rng.range(0, 4000);
          2: bias[c] = 32'sh8000_0000 + rng.range(0, 4000);
          3: scale[c] = 0;
          4: begin
            scale[c] = 65535;
            shift[c] = rng.range(40, 47);
          end
          5: shift[c] = 0;
          6: shift[c] = 63;
          7: begin
            scale[c] = rng.range(30000, 65535);
            shift[c] = rng.range(12, 20);
          end
          8: begin
            bias[c] = rng.chance(50) ? 32'sh3000_0000 : -32'sh3000_0000;
            shift[c] = rng.range(24, 40);
          end
          9: begin
            for (int t = 0; t < 9; t++) kernel[t][c] = rng.chance(50) ? -128 : 127;
            scale[c] = 1;
            shift[c] = rng.range(1, 4);
          end
          10: begin
            for (int t = 0; t < 9; t++) kernel[t][c] = rng.range(-2, 2);
            bias[c] = rng.range(-300, 300);
            scale[c] = rng.range(1, 3);
            shift[c] = rng.range(7, 12);
          end
          default: ;
        endcase
      end
    endfunction

    function void pack(random_source rng);
      for (int w = 0; w < 4; w++) words[w] = '0;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 4; t++) words[0][64*t+8*c +: 8] = 8'(kernel[t][c]);
        for (int t = 4; t < 8; t++) words[1][64*(t-4)+8*c +: 8] = 8'(kernel[t][c]);
        words[2][8*c +: 8] = 8'(kernel[8][c]);
        words[2][64+8*c +: 6] = 6'(shift[c]);
        words[2][64+8*c+6 +: 2] = 2'(rng.word());
        words[2][128+16*c +: 16] = 16'(scale[c]);
        words[3][32*c +: 32] = 32'(bias[c]);
      end
    endfunction

    function void unpack(bit [255:0] word0, bit [255:0] word1, bit [255:0] word2, bit [255:0] word3);
      words[0] = word0;
      words[1] = word1;
      words[2] = word2;
      words[3] = word3;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 4; t++) kernel[t][c] = int'($signed(word0[64*t+8*c +: 8]));
        for (int t = 4; t < 8; t++) kernel[t][c] = int'($signed(word1[64*(t-4)+8*c +: 8]));
        kernel[8][c] = int'($signed(word2[8*c +: 8]));
        shift[c] = int'(word2[64+8*c +: 6]);
        scale[c] = int'(word2[128+16*c +: 16]);
        bias[c] = int'($signed(word3[32*c +: 32]));
      end
    endfunction
  endclass

  // One job: image, offsets, beats and expected results
  class dds_job;
    int id;
    int width;
    int height;
    int stride;
    int group;
    bit relu;
    int out_width;
    int out_height;
    byte pixels[];
    logic signed [15:0] offset_y[];
    logic signed [15:0] offset_x[];
    param_group params;
    bit [127:0] act_beats[$];
    bit [127:0] offset_words[$];
    logic [63:0] expected[$];
    int below_zero;
    int rounded_to_zero;

    // Bookkeeping of the run
    longint params_end;
    longint start_edge;
    longint row0_last_edge;
    longint last_edge;
    longint transfer_edge[$];
    int received;
    bit alone;

    function new(int id, int width, int height, int stride, int group);
      this.id = id;
      this.width = width;
      this.height = height;
      this.stride = stride;
      this.group = group;
      relu = 0;
      out_width = (width - 1) / stride + 1;
      out_height = (height - 1) / stride + 1;
      pixels = new[width * height * 8];
      offset_y = new[out_width * out_height * 9];
      offset_x = new[out_width * out_height * 9];
      params = new();
      start_edge = -1;
      row0_last_edge = -1;
      last_edge = -1;
      received = 0;
      alone = 0;
    endfunction

    function int pixel_count();
      return out_width * out_height;
    endfunction

    // Pixels in the group of a result, shorter at the end of a row
    function int group_size(int index);
      int xo;
      xo = index % out_width;
      if (xo >= out_width - out_width % GROUP) return out_width % GROUP;
      return GROUP;
    endfunction

    function logic [31:0] config_word();
      return {6'd0, 10'(height - 1), 4'(group), 2'd0, relu, stride == 2, 2'd0, 6'(width - 1)};
    endfunction

    function int extreme_offset(random_source rng);
      case (rng.range(0, 9))
        0: return -32768;
        1: return 32767;
        2: return rng.chance(50) ? -129 : 129;
        3: return rng.chance(50) ? -128 : 128;
        4: return rng.chance(50) ? -127 : 127;
        5: return rng.range(-2000, 2000);
        6: return rng.chance(50) ? 32752 : -32752;
        default: return rng.range(-140, 140);
      endcase
    endfunction

    // Every pixel of a group reads the same whole pixel at a tap, and the taps alternate between two rows four
    // apart. Samples issued together share one bank word, while neighbours in issue order from different taps
    // read one bank at two addresses.
    function int paired_offset(int axis, int xo, int yo, int t);
      int row;
      if (axis == 1) return 16 * (stride * (xo - xo % GROUP) - (stride * xo + t % 3 - 1));
      row = (stride * yo + 4 < height) ? stride * yo + 4 * (t % 2) : stride * yo - 4 * (t % 2);
      return 16 * (row - (stride * yo + t / 3 - 1));
    endfunction

    // Every sample reads one whole pixel of bank 0. Along the issue order the samples step through eight
    // addresses of a 3 x 3 grid of pixels four apart, so eight neighbours in issue order read eight addresses of
    // one bank.
    function int clash_offset(int axis, int xo, int yo, int t);
      int step;
      int first;
      int target;
      step = (9 * (xo - xo % GROUP) + GROUP * t + xo % GROUP) % 8;
      if (step >= 4) step++;
      if (axis == 1) begin
        first = stride * (xo - xo % GROUP + GROUP - 1) + 1 - 8;
        target = (((first + 3) >>> 2) <<< 2) + 4 * (step % 3);
        return 16 * (target - (stride * xo + t % 3 - 1));
      end
      first = stride * yo + 1 - 8;
      target = (((first + 3) >>> 2) <<< 2) + 4 * (step / 3);
      return 16 * (target - (stride * yo + t / 3 - 1));
    endfunction

    // The clash field in the group before a row's short group, and zero offsets elsewhere
    function int clash_tail_offset(int axis, int xo, int yo, int t);
      int short_start;
      short_start = out_width - out_width % GROUP;
      if (short_start == out_width || xo < short_start - GROUP || xo >= short_start) return 0;
      return clash_offset(axis, xo, yo, t);
    endfunction

    function int pick_offset(random_source rng, offset_mode_t mode, int axis, int xo, int yo, int t,
                             real phase);
      int kernel_step;
      real field;
      kernel_step = (axis == 0) ? t / 3 - 1 : t % 3 - 1;
      case (mode)
        OFFSETS_ZERO: return 0;
        OFFSETS_RANDOM: return rng.range(-160, 160);
        OFFSETS_INTEGER: return 16 * rng.range(-9, 9);
        OFFSETS_EXTREME: return extreme_offset(rng);
        OFFSETS_OUTWARD: begin
          if (axis == 1) return (xo < out_width / 2) ? -rng.range(16, 140) : rng.range(16, 140);
          return (yo < out_height / 2) ? -rng.range(16, 140) : rng.range(16, 140);
        end
        OFFSETS_SMOOTH: begin
          if (axis == 1) field = 2.5 * $sin(6.2832 * (xo / 23.0 + yo / 41.0) + phase) + 0.3 * kernel_step;
          else field = 2.0 * $cos(6.2832 * (xo / 29.0 - yo / 37.0) + phase) + 0.3 * kernel_step;
          return int'(16.0 * field);
        end
        OFFSETS_DILATED: return 48 * kernel_step + 8;
        OFFSETS_PAIRED: return paired_offset(axis, xo, yo, t);
        OFFSETS_CLASH: return clash_offset(axis, xo, yo, t);
        OFFSETS_CLASH_TAIL: return clash_tail_offset(axis, xo, yo, t);
        default: begin
          case (rng.range(0, 5))
            0: return rng.range(-160, 160);
            1: return 16 * rng.range(-9, 9);
            2: return extreme_offset(rng);
            3: return 0;
            4: return 16 * rng.range(-3, 3) + 8;
            default: return rng.range(-40, 40);
          endcase
        end
      endcase
    endfunction

    function void generate_contents(random_source rng, offset_mode_t offset_mode, pixel_mode_t pixel_mode,
                                    param_mode_t param_mode);
      real phase_y[9];
      real phase_x[9];
      int index;
      for (int t = 0; t < 9; t++) begin
        phase_y[t] = rng.range(0, 628) / 100.0;
        phase_x[t] = rng.range(0, 628) / 100.0;
      end
      foreach (pixels[i]) begin
        case (pixel_mode)
          PIXELS_EXTREME: pixels[i] = rng.chance(50) ? -128 : (rng.chance(50) ? 127 : byte'(rng.word()));
          PIXELS_SMALL: pixels[i] = byte'(rng.range(-4, 4));
          default: pixels[i] = byte'(rng.word());
        endcase
      end
      for (int yo = 0; yo < out_height; yo++) begin
        for (int xo = 0; xo < out_width; xo++) begin
          for (int t = 0; t < 9; t++) begin
            index = (yo * out_width + xo) * 9 + t;
            offset_y[index] = 16'(pick_offset(rng, offset_mode, 0, xo, yo, t, phase_y[t]));
            offset_x[index] = 16'(pick_offset(rng, offset_mode, 1, xo, yo, t, phase_x[t]));
          end
        end
      end
      params.generate_fields(rng, param_mode);
      params.pack(rng);
    endfunction

    function bit [63:0] pixel_word(int x, int y);
      bit [63:0] word;
      for (int c = 0; c < 8; c++) word[8*c +: 8] = pixels[(y * width + x) * 8 + c];
      return word;
    endfunction

    function void build_beats(random_source rng);
      bit [127:0] beat;
      int entry;
      int words_per_row;
      act_beats.delete();
      offset_words.delete();
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < (width + 1) / 2; b++) begin
          beat[63:0] = pixel_word(2 * b, y);
          beat[127:64] = (2 * b + 1 < width) ? pixel_word(2 * b + 1, y) : {rng.word(), rng.word()};
          act_beats.push_back(beat);
        end
      end
      words_per_row = (9 * out_width + 3) / 4;
      for (int yo = 0; yo < out_height; yo++) begin
        for (int w = 0; w < words_per_row; w++) begin
          for (int e = 0; e < 4; e++) begin
            entry = 4 * w + e;
            if (entry < 9 * out_width)
              beat[32*e +: 32] = {offset_y[yo * out_width * 9 + entry], offset_x[yo * out_width * 9 + entry]};
            else
              beat[32*e +: 32] = rng.word();
          end
          offset_words.push_back(beat);
        end
      end
    endfunction

    function int pixel_value(int x, int y, int c);
      return int'(pixels[(y * width + x) * 8 + c]);
    endfunction

    // Expected results from the parameter words that the job reads at its start
    function void compute(param_group p);
      int acc[8];
      int sample[8];
      int index;
      int px;
      int py;
      int x0;
      int y0;
      int fx;
      int fy;
      int cx;
      int cy;
      int weight;
      logic [63:0] result;
      logic [7:0] value;
      expected.delete();
      below_zero = 0;
      rounded_to_zero = 0;
      for (int yo = 0; yo < out_height; yo++) begin
        for (int xo = 0; xo < out_width; xo++) begin
          for (int c = 0; c < 8; c++) acc[c] = p.bias[c];
          for (int t = 0; t < 9; t++) begin
            index = (yo * out_width + xo) * 9 + t;
            px = 16 * (stride * xo + t % 3 - 1) + clamp_offset(offset_x[index]);
            py = 16 * (stride * yo + t / 3 - 1) + clamp_offset(offset_y[index]);
            x0 = px >>> 4;
            y0 = py >>> 4;
            fx = px & 15;
            fy = py & 15;
            for (int c = 0; c < 8; c++) sample[c] = 0;
            for (int corner = 0; corner < 4; corner++) begin
              cx = x0 + corner % 2;
              cy = y0 + corner / 2;
              weight = ((corner % 2) ? fx : 16 - fx) * ((corner / 2) ? fy : 16 - fy);
              if (weight != 0 && cx >= 0 && cx < width && cy >= 0 && cy < height)
                for (int c = 0; c < 8; c++) sample[c] += weight * pixel_value(cx, cy, c);
            end
            for (int c = 0; c < 8; c++) acc[c] += sample[c] * p.kernel[t][c];
          end
          for (int c = 0; c < 8; c++) begin
            value = requantize(acc[c], p.scale[c], p.shift[c]);
            if (value[7]) below_zero++;
            if (longint'(acc[c]) * longint'(p.scale[c]) < 0 && value == 8'h00) rounded_to_zero++;
            if (relu && value[7]) value = 8'h00;
            result[8*c +: 8] = value;
          end
          expected.push_back(result);
        end
      end
    endfunction
  endclass

endpackage
