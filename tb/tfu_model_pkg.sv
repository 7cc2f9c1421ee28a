// Bit-exact reference model of the unpack and the bilinear filter arithmetic.
package tfu_model_pkg;

  localparam int FRACTION_BITS = 27;     // aligned significand fraction bits

  localparam logic [1:0] CLASS_FINITE = 2'd0;
  localparam logic [1:0] CLASS_ZERO = 2'd1;
  localparam logic [1:0] CLASS_INF = 2'd2;
  localparam logic [1:0] CLASS_NAN = 2'd3;

  localparam logic [15:0] FP16_ZERO = 16'h0000;
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_INF = 16'h7C00;
  localparam logic [15:0] FP16_NAN = 16'h7E00;

  // UNPACK

  function automatic logic [16:0] make_channel(input logic [1:0] class_code, input logic [4:0] exponent, input logic [9:0] significand);
    return {class_code, exponent, significand};
  endfunction

  function automatic logic [16:0] unpack_shared_exponent(input logic [8:0] mantissa, input logic [4:0] exponent);
    if (mantissa == 9'd0) begin
      return make_channel(CLASS_ZERO, 5'd0, 10'd0);
    end
    return make_channel(CLASS_FINITE, exponent, {1'b0, mantissa});
  endfunction

  // Small float with a 5-bit exponent and a 6-bit (red, green) or 5-bit
  // (blue) mantissa, scaled so that the significand has its point at 2^-10.
  function automatic logic [16:0] unpack_small_float(input logic [4:0] exponent, input logic [5:0] mantissa, input int mantissa_bits);
    int hidden;
    int scale;
    hidden = 1 << mantissa_bits;
    scale = 1 << (9 - mantissa_bits);
    if (exponent == 5'd31) begin
      if (mantissa == 6'd0) begin
        return make_channel(CLASS_INF, 5'd0, 10'd0);
      end
      return make_channel(CLASS_NAN, 5'd0, 10'd0);
    end
    if (exponent == 5'd0) begin
      if (mantissa == 6'd0) begin
        return make_channel(CLASS_ZERO, 5'd0, 10'd0);
      end
      return make_channel(CLASS_FINITE, 5'd1, 10'(int'(mantissa) * scale));
    end
    return make_channel(CLASS_FINITE, exponent, 10'((hidden + int'(mantissa)) * scale));
  endfunction

  function automatic logic [50:0] unpack_texel(input logic format, input logic [31:0] packed_texel);
    logic [50:0] texel;
    if (format == 1'b0) begin
      for (int channel = 0; channel < 3; channel++) begin
        texel[17 * channel +: 17] = unpack_shared_exponent(packed_texel[9 * channel +: 9], packed_texel[31:27]);
      end
    end
    else begin
      texel[16:0] = unpack_small_float(packed_texel[10:6], packed_texel[5:0], 6);
      texel[33:17] = unpack_small_float(packed_texel[21:17], packed_texel[16:11], 6);
      texel[50:34] = unpack_small_float(packed_texel[31:27], {1'b0, packed_texel[26:22]}, 5);
    end
    return texel;
  endfunction

  // WEIGHTS

  function automatic logic [16:0] weight(input int slot, input logic [7:0] u, input logic [7:0] v);
    int left;
    int right;
    int top;
    int bottom;
    right = int'(u);
    left = 256 - right;
    bottom = int'(v);
    top = 256 - bottom;
    case (slot)
      0: return 17'(left * top);
      1: return 17'(right * top);
      2: return 17'(left * bottom);
      3: return 17'(right * bottom);
      default: return 17'd0;
    endcase
  endfunction

  // SPECIAL VALUES

  // Returns the FP16 result when the contributing channels decide it alone,
  // with is_special set, else the channels go through the sum.
  function automatic logic [15:0] special_result(input logic [67:0] channels, input logic [3:0] contributes, input logic nan_policy, output bit is_special);
    bit any_nan;
    bit any_inf;
    bit any_finite;
    logic [1:0] class_code;
    any_nan = 0;
    any_inf = 0;
    any_finite = 0;
    for (int t = 0; t < 4; t++) begin
      class_code = channels[17 * t + 15 +: 2];
      if (contributes[t]) begin
        if (class_code == CLASS_NAN && !nan_policy) begin
          any_nan = 1;
        end
        if (class_code == CLASS_INF) begin
          any_inf = 1;
        end
        if (class_code == CLASS_FINITE) begin
          any_finite = 1;
        end
      end
    end
    is_special = 1;
    if (any_nan) begin
      return FP16_NAN;
    end
    if (any_inf) begin
      return FP16_INF;
    end
    if (!any_finite) begin
      return FP16_ZERO;
    end
    is_special = 0;
    return FP16_ZERO;
  endfunction

  function automatic int highest_bit(input logic [63:0] value);
    for (int position = 63; position > 0; position--) begin
      if (value[position]) begin
        return position;
      end
    end
    return 0;
  endfunction

  // ROUNDING

  // Rounds sum * 2^scale (sum nonzero) to FP16, nearest even, with
  // subnormals. The shift is at least 12 for every reachable block exponent.
  function automatic logic [15:0] round_to_fp16(input logic [63:0] sum, input int scale);
    int quantum;
    int shift;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    quantum = highest_bit(sum) + scale - 10;
    if (quantum < -24) begin
      quantum = -24;
    end
    shift = quantum - scale;
    kept = sum >> shift;
    rest = sum & ((64'd1 << shift) - 64'd1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept = kept + 64'd1;
    end
    return 16'(64'(quantum + 24) << 10) + 16'(kept);
  endfunction

  // FILTER

  function automatic logic [15:0] filter_channel_width(input logic [67:0] channels, input logic [7:0] u, input logic [7:0] v, input logic nan_policy, input int fraction_bits);
    logic [16:0] weights [4];
    logic [3:0] contributes;
    logic [15:0] special;
    bit is_special;
    int block_exponent;
    logic [63:0] aligned;
    logic [63:0] sum;

    for (int t = 0; t < 4; t++) begin
      weights[t] = weight(t, u, v);
      contributes[t] = (weights[t] != 17'd0);
    end

    special = special_result(channels, contributes, nan_policy, is_special);
    if (is_special) begin
      return special;
    end

    // Block exponent over contributing finite channels only
    block_exponent = 0;
    for (int t = 0; t < 4; t++) begin
      if (contributes[t] && channels[17 * t + 15 +: 2] == CLASS_FINITE) begin
        if (int'(channels[17 * t + 10 +: 5]) > block_exponent) begin
          block_exponent = int'(channels[17 * t + 10 +: 5]);
        end
      end
    end

    sum = 64'd0;
    for (int t = 0; t < 4; t++) begin
      if (contributes[t] && channels[17 * t + 15 +: 2] == CLASS_FINITE) begin
        aligned = (64'(channels[17 * t +: 10]) << fraction_bits) >> (block_exponent - int'(channels[17 * t + 10 +: 5]));
        sum = sum + aligned * 64'(weights[t]);
      end
    end

    return round_to_fp16(sum, block_exponent - 24 - 16 - fraction_bits);
  endfunction

  function automatic logic [15:0] filter_channel(input logic [16:0] c0, input logic [16:0] c1, input logic [16:0] c2, input logic [16:0] c3, input logic [7:0] u, input logic [7:0] v, input logic nan_policy);
    return filter_channel_width({c3, c2, c1, c0}, u, v, nan_policy, FRACTION_BITS);
  endfunction

  function automatic logic [63:0] filter_pixel(input logic [203:0] texels, input logic [7:0] u, input logic [7:0] v, input logic nan_policy);
    logic [63:0] pixel;
    pixel[63:48] = FP16_ONE;
    for (int channel = 0; channel < 3; channel++) begin
      pixel[16 * channel +: 16] = filter_channel(texels[17 * channel +: 17], texels[51 + 17 * channel +: 17], texels[102 + 17 * channel +: 17], texels[153 + 17 * channel +: 17], u, v, nan_policy);
    end
    return pixel;
  endfunction

  // ACCURACY CHECK

  // Exact weighted sum scaled by 2^40, which makes it the integer
  // sum(w * s * 2^e). It stays below 2^57.
  function automatic logic [63:0] exact_sum(input logic [67:0] channels, input logic [7:0] u, input logic [7:0] v);
    logic [63:0] sum;
    logic [16:0] channel;
    sum = 64'd0;
    for (int t = 0; t < 4; t++) begin
      channel = channels[17 * t +: 17];
      if (channel[16:15] == CLASS_FINITE) begin
        sum = sum + ((64'(weight(t, u, v)) * 64'(channel[9:0])) << channel[14:10]);
      end
    end
    return sum;
  endfunction

  // FP16 value scaled by 2^40, for a positive finite code
  function automatic logic [63:0] fp16_scaled(input logic [14:0] code);
    if (code[14:10] == 5'd0) begin
      return 64'(code[9:0]) << 16;
    end
    return (64'({1'b1, code[9:0]}) << (int'(code[14:10]) - 1)) << 16;
  endfunction

  function automatic bit within_one_ulp(input logic [16:0] c0, input logic [16:0] c1, input logic [16:0] c2, input logic [16:0] c3, input logic [7:0] u, input logic [7:0] v, input logic nan_policy, input logic [15:0] result);
    logic [67:0] channels;
    logic [3:0] contributes;
    logic [15:0] special;
    bit is_special;
    logic [63:0] exact;
    logic [63:0] returned;
    logic [63:0] error;
    logic [63:0] ulp;
    int magnitude;

    channels = {c3, c2, c1, c0};
    for (int t = 0; t < 4; t++) begin
      contributes[t] = (weight(t, u, v) != 17'd0);
    end
    special = special_result(channels, contributes, nan_policy, is_special);
    if (is_special) begin
      return result == special;
    end

    // Finite, positive and within one ulp of the exact sum
    if (result[15] || result[14:10] == 5'd31) begin
      return 0;
    end
    exact = exact_sum(channels, u, v);
    returned = fp16_scaled(result[14:0]);
    error = (returned > exact) ? returned - exact : exact - returned;
    magnitude = highest_bit(exact);
    if (magnitude < 26) begin
      magnitude = 26;
    end
    ulp = 64'd1 << (magnitude - 10);
    return error <= ulp;
  endfunction

endpackage
