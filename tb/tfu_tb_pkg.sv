// Types, stimulus and model calls of the texture filter testbench.
package tfu_tb_pkg;
  import tfu_model_pkg::*;

  localparam int PARTITIONS = 4;
  localparam int BANKS = 8;
  localparam int ROWS = 128;

  localparam logic FORMAT_RGB9E5 = 1'b0;
  localparam logic FORMAT_R11G11B10 = 1'b1;

  // RING MESSAGES
  localparam logic [2:0] COMMAND_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_READ = 3'd2;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd3;

  localparam logic [3:0] REGISTER_CONTROL = 4'd0;
  localparam logic [3:0] REGISTER_STATUS = 4'd1;
  localparam logic [3:0] REGISTER_REQUEST_STALLS = 4'd4;
  localparam logic [3:0] REGISTER_FILL_STALLS = 4'd5;
  localparam logic [3:0] REGISTER_RETURN_STALLS = 4'd6;
  localparam logic [3:0] REGISTER_BANK_CONFLICTS = 4'd7;

  // Texel styles of the generators
  localparam int STYLE_PLAIN = 0;        // finite, mid-range exponents
  localparam int STYLE_WILD = 1;         // every class and both exponent extremes
  localparam int STYLE_DARK = 2;         // smallest exponents, for subnormal results

  // QUEUE ENTRIES
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  start_cycle;           // not offered before this edge
    logic [31:0]  after_fills;           // offered once this many fills were accepted
  } request_item_t;

  typedef struct packed {
    logic [255:0] data;
    logic [1:0]   partition;
    logic [6:0]   row;
    logic         format;
    logic [31:0]  start_cycle;
    logic [31:0]  after_quads;           // offered once this many quads were accepted
  } fill_item_t;

  typedef struct packed {
    logic [31:0]  quad;
    logic [31:0]  accept_cycle;
    logic [63:0]  accept_time_ps;
    logic [3:0]   phase;
    logic         either;                // accepted while a configuration change was open
    logic [2:0]   control_old;
    logic [2:0]   control_new;
    logic [255:0] request;
    logic [255:0] expect_old;
    logic [255:0] expect_new;
    logic [3:0]   dont_care;             // pixels that read a texel no fill has written
    logic [815:0] texels;                // four footprints of 204 bits, pixel 0 lowest
    logic [15:0]  conflicts_old;
    logic [15:0]  conflicts_new;
  } expect_item_t;

  typedef struct packed {
    logic [63:0] time_ps;
    logic [31:0] request_stalls;
    logic [31:0] fill_stalls;
    logic [31:0] return_stalls;
    logic [31:0] request_unsure;         // cycles that a counter may or may not have seen
    logic [31:0] fill_unsure;
    logic [31:0] return_unsure;
  } stall_record_t;

  typedef struct packed {
    logic [3:0]  register_index;
    logic [31:0] value;
    logic [63:0] byte1_time_ps;          // the value is the register's at this ring edge
  } ring_result_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] data;
    logic [7:0] mask;                    // data bits that must match
    logic       hop;                     // byte 0, whose value follows the done bit of byte 1
    logic [2:0] capture;                 // read data byte plus one, 0 for none
    logic       last;                    // last read byte of a targeted read
  } ring_expect_t;

  // PIXEL FIELDS

  function automatic logic [9:0] make_slot(input int bank, input int row);
    return {3'(bank), 7'(row)};
  endfunction

  function automatic logic [63:0] make_pixel(input logic active, input logic format, input logic [9:0] slot0, input logic [9:0] slot1, input logic [9:0] slot2, input logic [9:0] slot3, input logic [7:0] u, input logic [7:0] v);
    return {6'd0, v, u, slot3, slot2, slot1, slot0, format, active};
  endfunction

  function automatic logic [9:0] pixel_slot(input logic [63:0] pixel, input int t);
    return pixel[2 + 10 * t +: 10];
  endfunction

  // Extra read cycles of one pixel: the most distinct rows named in one bank, less one
  function automatic int pixel_conflicts(input logic [63:0] pixel);
    int most;
    int distinct;
    logic [9:0] slot_t;
    logic [9:0] slot_s;
    bit seen;
    most = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      distinct = 0;
      for (int t = 0; t < 4; t++) begin
        slot_t = pixel_slot(pixel, t);
        if (int'(slot_t[9:7]) == bank) begin
          seen = 0;
          for (int s = 0; s < t; s++) begin
            slot_s = pixel_slot(pixel, s);
            if (slot_s == slot_t) begin
              seen = 1;
            end
          end
          if (!seen) begin
            distinct++;
          end
        end
      end
      if (distinct > most) begin
        most = distinct;
      end
    end
    return most - 1;
  endfunction

  // TEXTURE LAYOUT

  // Texels are interleaved four banks across and two down, so that any
  // 2x2 footprint reads four distinct banks on two adjacent bank columns.
  function automatic logic [9:0] texture_slot(input int x, input int y, input int width, input int height);
    int wrapped_x;
    int wrapped_y;
    wrapped_x = x % width;
    wrapped_y = y % height;
    return make_slot((wrapped_y % 2) * 4 + wrapped_x % 4, ((wrapped_y / 2) * (width / 4) + wrapped_x / 4) % ROWS);
  endfunction

  function automatic logic [63:0] texture_pixel(input int x, input int y, input int width, input int height, input logic format, input logic [7:0] u, input logic [7:0] v);
    return make_pixel(1'b1, format, texture_slot(x, y, width, height), texture_slot(x + 1, y, width, height), texture_slot(x, y + 1, width, height), texture_slot(x + 1, y + 1, width, height), u, v);
  endfunction

  // PACKED TEXELS

  function automatic logic [31:0] pack_rgb9e5(input logic [8:0] red, input logic [8:0] green, input logic [8:0] blue, input logic [4:0] exponent);
    return {exponent, blue, green, red};
  endfunction

  function automatic logic [31:0] pack_r11g11b10(input logic [4:0] red_exponent, input logic [5:0] red_mantissa, input logic [4:0] green_exponent, input logic [5:0] green_mantissa, input logic [4:0] blue_exponent, input logic [4:0] blue_mantissa);
    return {blue_exponent, blue_mantissa, green_exponent, green_mantissa, red_exponent, red_mantissa};
  endfunction

  // RING

  function automatic logic [7:0] ring_header(input logic done, input logic [2:0] command, input logic [3:0] register);
    return {done, command, register};
  endfunction


  // MODEL CALLS

  // Static methods, so that each model function is compiled once rather
  // than at every call site.
  class reference;
    static function logic [50:0] unpack(input logic format, input logic [31:0] packed_texel);
      return unpack_texel(format, packed_texel);
    endfunction

    static function bit channel_within_one_ulp(input logic [67:0] channels, input logic [7:0] u, input logic [7:0] v, input logic nan_policy, input logic [15:0] result);
      return within_one_ulp(channels[16:0], channels[33:17], channels[50:34], channels[67:51], u, v, nan_policy, result);
    endfunction

    static function bit pixel_enabled(input logic [63:0] pixel, input logic [2:0] control);
      return pixel[0] && control[{1'b0, pixel[1]}];
    endfunction

    static function logic [63:0] expect_pixel(input logic [63:0] pixel, input logic [203:0] footprint, input logic [2:0] control);
      if (!pixel_enabled(pixel, control)) begin
        return 64'd0;
      end
      return filter_pixel(footprint, pixel[49:42], pixel[57:50], control[2]);
    endfunction

    static function int quad_conflicts(input logic [255:0] request, input logic [2:0] control);
      int total;
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (pixel_enabled(request[64 * p +: 64], control)) begin
          total += pixel_conflicts(request[64 * p +: 64]);
        end
      end
      return total;
    endfunction
  endclass

  // RANDOM STIMULUS

  function automatic logic [63:0] next_state(input logic [63:0] state);
    logic [63:0] mixed;
    mixed = state;
    mixed = mixed ^ (mixed << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  // Texels and pixels from one seeded stream, so that a run repeats exactly.
  class stimulus_source;
    logic [63:0] state;

    function new(input logic [63:0] seed_state);
      state = (seed_state == 64'd0) ? 64'h2545_F491_4F6C_DD1D : seed_state;
    endfunction

    function logic [31:0] next32();
      state = next_state(state);
      return state[63:32];
    endfunction

    function int below(input int limit);
      return int'(next32() % 32'(limit));
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    // TEXELS

    function logic [4:0] pick_exponent(input int style);
      case (style)
        STYLE_PLAIN: return 5'(between(8, 22));
        STYLE_DARK: return 5'(between(0, 2));
        default: begin
          case (below(9))
            0: return 5'd0;
            1: return 5'd1;
            2: return 5'd2;
            3: return 5'd15;
            4: return 5'd28;
            5: return 5'd29;
            6: return 5'd30;
            7: return 5'd31;
            default: return 5'(next32());
          endcase
        end
      endcase
    endfunction

    function logic [8:0] pick_mantissa(input int bits, input int style);
      logic [8:0] full;
      full = 9'((1 << bits) - 1);
      if (style == STYLE_DARK) begin
        return 9'(next32()) & (full >> 2);
      end
      case (below(style == STYLE_WILD ? 6 : 12))
        0: return 9'd0;
        1: return 9'd1;
        2: return full;
        3: return 9'(1 << (bits - 1));
        default: return 9'(next32()) & full;
      endcase
    endfunction

    function logic [31:0] texel(input logic format, input int style);
      logic [4:0] exponent [3];
      logic [8:0] mantissa [3];
      if (format == FORMAT_RGB9E5) begin
        for (int channel = 0; channel < 3; channel++) begin
          mantissa[channel] = pick_mantissa(9, style);
        end
        return pack_rgb9e5(mantissa[0], mantissa[1], mantissa[2], pick_exponent(style));
      end
      for (int channel = 0; channel < 3; channel++) begin
        exponent[channel] = pick_exponent(style);
        // Keep Inf and NaN to about one channel in twenty so that most sums are finite
        if (exponent[channel] == 5'd31 && style == STYLE_WILD && chance(50)) begin
          exponent[channel] = 5'd30;
        end
        mantissa[channel] = pick_mantissa(channel == 2 ? 5 : 6, style);
      end
      return pack_r11g11b10(exponent[0], mantissa[0][5:0], exponent[1], mantissa[1][5:0], exponent[2], mantissa[2][4:0]);
    endfunction

    function logic [255:0] sector(input logic format, input int style);
      logic [255:0] texels;
      for (int bank = 0; bank < BANKS; bank++) begin
        texels[32 * bank +: 32] = texel(format, style);
      end
      return texels;
    endfunction

    function logic [7:0] fraction();
      case (below(10))
        0: return 8'd0;
        1: return 8'd255;
        2: return 8'd1;
        3: return 8'd128;
        default: return 8'(next32());
      endcase
    endfunction

    // PIXELS AND QUADS

    // A screen sweep of 2x2 quads over a texture, one texel per pixel, so
    // that footprints move along the bank columns as in ordinary magnification.
    function logic [255:0] sweep_quad(input int quad, input int width, input int height, input logic format);
      logic [255:0] request;
      int frame;
      int quad_x;
      int quad_y;
      frame = quad / ((width / 2) * (height / 2));
      quad_x = quad % (width / 2);
      quad_y = (quad / (width / 2)) % (height / 2);
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = texture_pixel(2 * quad_x + p % 2 + frame * 3, 2 * quad_y + p / 2 + frame, width, height, format, 8'(next32()), 8'(next32()));
      end
      return request;
    endfunction

    // Half the pixels take a footprint of a 16-texel-wide texture over the
    // given rows, half name four random slots.
    function logic [63:0] pixel(input int rows, input int active_percent);
      logic [9:0] slots [4];
      logic [63:0] result;
      if (chance(50)) begin
        result = texture_pixel(below(16), below(2 * rows / 4), 16, 2 * rows / 4, 1'(below(2)), fraction(), fraction());
      end
      else begin
        for (int t = 0; t < 4; t++) begin
          slots[t] = make_slot(below(BANKS), below(rows));
        end
        result = make_pixel(1'b1, 1'(below(2)), slots[0], slots[1], slots[2], slots[3], fraction(), fraction());
      end
      result[0] = chance(active_percent);
      return result;
    endfunction

    function logic [255:0] quad(input int rows, input int active_percent);
      logic [255:0] request;
      for (int p = 0; p < PARTITIONS; p++) begin
        request[64 * p +: 64] = pixel(rows, active_percent);
      end
      return request;
    endfunction

    // Slots with a chosen bank-conflict pattern, in random order
    function logic [63:0] conflict_pixel(input int rows, input logic format);
      logic [9:0] slots [4];
      logic [9:0] swap;
      int bank;
      int other;
      int third;
      int row;
      int pick;
      bank = below(BANKS);
      other = (bank + between(1, BANKS - 1)) % BANKS;
      third = (other + 1) % BANKS == bank ? (other + 2) % BANKS : (other + 1) % BANKS;
      row = below(rows);
      case (below(6))
        0: begin
          // Rows may repeat; the count follows the distinct ones.
          for (int t = 0; t < 4; t++) begin
            slots[t] = make_slot(bank, (row + t * between(1, 7)) % rows);
          end
        end
        1: begin
          slots[0] = make_slot(bank, row);
          slots[1] = make_slot(bank, (row + 1) % rows);
          slots[2] = make_slot(other, row);
          slots[3] = make_slot(third, row);
        end
        2: begin
          slots[0] = make_slot(bank, row);
          slots[1] = make_slot(bank, row);
          slots[2] = make_slot(other, row);
          slots[3] = make_slot(other, (row + 3) % rows);
        end
        3: begin
          slots[0] = make_slot(bank, row);
          slots[1] = make_slot(bank, (row + 5) % rows);
          slots[2] = make_slot(other, row);
          slots[3] = make_slot(other, (row + 2) % rows);
        end
        4: begin
          slots[0] = make_slot(bank, row);
          slots[1] = make_slot(bank, row);
          slots[2] = make_slot(bank, (row + 1) % rows);
          slots[3] = make_slot(other, row);
        end
        default: begin
          for (int t = 0; t < 4; t++) begin
            slots[t] = make_slot(below(BANKS), below(rows));
          end
        end
      endcase
      for (int t = 3; t > 0; t--) begin
        pick = below(t + 1);
        swap = slots[t];
        slots[t] = slots[pick];
        slots[pick] = swap;
      end
      return make_pixel(1'b1, format, slots[0], slots[1], slots[2], slots[3], fraction(), fraction());
    endfunction
  endclass

  // CLOCK GATES
  // Enable and test enable at the clock pin of every kit clock gate, taken at
  // each edge of its clock by the white-box probes, and the rule for the same
  // edge. Keys are gate paths below dut.
  bit   gate_probes_bound = 1'b0;        // set by the white-box probes of make clock-gate-check
  logic gate_enable[string];
  logic gate_test_enable[string];
  logic gate_rule[string];
  int   gate_checks[string];

  function automatic string gate_key(input string path, input string tail);
    string head = "tfu_tb.dut.";
    int first = 0;
    for (int i = 0; i + head.len() <= path.len(); i++) begin
      if (path.substr(i, i + head.len() - 1) == head) begin
        first = i + head.len();
        break;
      end
    end
    return path.substr(first, path.len() - tail.len() - 1);
  endfunction

endpackage
