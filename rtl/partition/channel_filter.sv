// One colour channel of the interpolator, from texel classes to the rounded FP16 value.
module channel_filter
  import tfu_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     scan_en,
  input  logic [11:5]                              stage_load,         // valid into the registers of each edge
  input  logic                                     in_zero,
  input  logic                                     in_nan_policy,
  input  logic [TEXEL_LANES-1:0]                   in_weight_nonzero,
  input  logic [TEXEL_LANES-1:0][CHANNEL_BITS-1:0] in_channel,         // {class, e, s} per slot
  input  logic [TEXEL_LANES-1:0][16:0]             weight,             // from edge 6
  output logic [15:0]                              result              // from edge 11
);

  localparam int PRODUCT_BITS = 26;                  // 10-bit significand times a weight of at most 2^16
  localparam int SUM_BITS = PRODUCT_BITS + FRAC_BITS;
  localparam int SHIFT_BITS = $clog2(FRAC_BITS + 1);
  localparam int NORMAL_BITS = SUM_BITS + 1;
  localparam int SEARCH_BITS = 32;                   // one place per value of the largest exponent
  localparam int WINDOW_BITS = 15;                   // 12 result bits and 3 places of fine shift

  // STAGE CLOCKS
  logic [11:5] stage_clk;

  for (genvar n = 5; n <= 11; n++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage_load[n]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[n])
    );
  end

  // EDGE 5: CLASSES
  // Zero, infinity and NaN channels carry s = 0, and a slot without weight is multiplied by 0, so
  // neither is masked on its way to the sum.
  logic [TEXEL_LANES-1:0]      finite;
  logic [TEXEL_LANES-1:0][4:0] candidate;
  logic                        any_inf;
  logic                        any_nan;
  logic [1:0]                  kind;                 // class of the result, coded as a texel class

  always_comb begin
    any_inf = 1'b0;
    any_nan = 1'b0;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      finite[t] = in_weight_nonzero[t] && in_channel[t][16:15] == CLASS_FINITE;
      any_inf = any_inf || (in_weight_nonzero[t] && in_channel[t][16:15] == CLASS_INF);
      any_nan = any_nan || (in_weight_nonzero[t] && in_channel[t][16:15] == CLASS_NAN && !in_nan_policy);
      candidate[t] = finite[t] ? in_channel[t][14:10] : 5'd0;
    end
  end

  always_comb begin
    if (in_zero)
      kind = CLASS_ZERO;
    else if (any_nan)
      kind = CLASS_NAN;
    else if (any_inf)
      kind = CLASS_INF;
    else if (|finite)
      kind = CLASS_FINITE;
    else
      kind = CLASS_ZERO;
  end

  // EDGE 5: LARGEST EXPONENT
  // All pairs are compared at once, which keeps this path one comparator deep. Tied winners hold
  // the same exponent, so the OR of the winners is exact.
  logic [TEXEL_LANES-1:0] winner;
  logic [4:0]             largest;

  always_comb begin
    largest = 5'd0;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      winner[t] = 1'b1;
      for (int j = 0; j < TEXEL_LANES; j++) begin
        winner[t] = winner[t] && candidate[t] >= candidate[j];
      end
      largest = largest | (winner[t] ? candidate[t] : 5'd0);
    end
  end

  logic [1:0]                  kind_e5;
  logic [4:0]                  largest_e5;
  logic [TEXEL_LANES-1:0][4:0] exponent_e5;
  logic [TEXEL_LANES-1:0][9:0] significand_e5;

  always_ff @(posedge stage_clk[5]) begin
    kind_e5 <= kind;
    largest_e5 <= largest;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      exponent_e5[t] <= in_channel[t][14:10];
      significand_e5[t] <= in_channel[t][9:0];
    end
  end

  // EDGE 6: ALIGNMENT
  // A significand more than FRAC_BITS places below the largest exponent is cut here, which is the
  // floor of the aligned value. The remaining left shift is applied to the product at edge 9, so the
  // multipliers stay 10 bits wide.
  logic [TEXEL_LANES-1:0][4:0]            distance;
  logic [TEXEL_LANES-1:0][9:0]            aligned;
  logic [TEXEL_LANES-1:0][SHIFT_BITS-1:0] product_shift;

  always_comb begin
    for (int t = 0; t < TEXEL_LANES; t++) begin
      distance[t] = largest_e5 - exponent_e5[t];
      if (32'(distance[t]) > FRAC_BITS) begin
        aligned[t] = significand_e5[t] >> (32'(distance[t]) - FRAC_BITS);
        product_shift[t] = '0;
      end
      else begin
        aligned[t] = significand_e5[t];
        product_shift[t] = SHIFT_BITS'(FRAC_BITS - 32'(distance[t]));
      end
    end
  end

  logic [1:0]                             kind_e6;
  logic [4:0]                             largest_e6;
  logic [TEXEL_LANES-1:0][9:0]            aligned_e6;
  logic [TEXEL_LANES-1:0][SHIFT_BITS-1:0] product_shift_e6;

  always_ff @(posedge stage_clk[6]) begin
    kind_e6 <= kind_e5;
    largest_e6 <= largest_e5;
    aligned_e6 <= aligned;
    product_shift_e6 <= product_shift;
  end

  // EDGE 7: PARTIAL PRODUCTS
  // The high half of the weight is at most 256 (weight 65536), so its product fits 18 bits.
  logic [1:0]                             kind_e7;
  logic [4:0]                             largest_e7;
  logic [TEXEL_LANES-1:0][17:0]           product_high_e7;
  logic [TEXEL_LANES-1:0][17:0]           product_low_e7;
  logic [TEXEL_LANES-1:0][SHIFT_BITS-1:0] product_shift_e7;

  always_ff @(posedge stage_clk[7]) begin
    kind_e7 <= kind_e6;
    largest_e7 <= largest_e6;
    product_shift_e7 <= product_shift_e6;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      product_high_e7[t] <= 18'(aligned_e6[t]) * 18'(weight[t][16:8]);
      product_low_e7[t] <= 18'(aligned_e6[t]) * 18'(weight[t][7:0]);
    end
  end

  // EDGE 8: PRODUCT
  logic [1:0]                               kind_e8;
  logic [4:0]                               largest_e8;
  logic [TEXEL_LANES-1:0][PRODUCT_BITS-1:0] product_e8;
  logic [TEXEL_LANES-1:0][SHIFT_BITS-1:0]   product_shift_e8;

  always_ff @(posedge stage_clk[8]) begin
    kind_e8 <= kind_e7;
    largest_e8 <= largest_e7;
    product_shift_e8 <= product_shift_e7;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      product_e8[t] <= {product_high_e7[t], 8'd0} + PRODUCT_BITS'(product_low_e7[t]);
    end
  end

  // EDGE 9: SHIFT AND SUM
  // The products are shifted here rather than at edge 8, because a product and its shift take
  // fewer flip-flops than the shifted term. The weights add up to 65536, so the sum stays below
  // 2^SUM_BITS.
  logic [SUM_BITS-1:0] sum;

  always_comb begin
    sum = '0;
    for (int t = 0; t < TEXEL_LANES; t++) begin
      sum = sum + (SUM_BITS'(product_e8[t]) << product_shift_e8[t]);
    end
  end

  logic [1:0]          kind_e9;
  logic [4:0]          largest_e9;
  logic [SUM_BITS-1:0] sum_e9;

  always_ff @(posedge stage_clk[9]) begin
    kind_e9 <= kind_e8;
    largest_e9 <= largest_e8;
    sum_e9 <= sum;
  end

  // EDGE 10: NORMALIZE
  // A marker bit at place SUM_BITS - E stops the count at E, where the result becomes subnormal.
  // The shift is then the leading zeros of {0, sum} up to E, and the FP16 exponent field is
  // E - shift plus the leading bit. Shifts by 4 to 28 are made here, 0 to 3 at edge 11.
  logic [NORMAL_BITS-1:0] normal_input;
  logic [SEARCH_BITS-1:0] search;
  logic [4:0]             normal_shift;
  logic [NORMAL_BITS-1:0] coarse;

  assign normal_input = {1'b0, sum_e9};
  assign search = normal_input[NORMAL_BITS-1 -: SEARCH_BITS] | ({1'b1, {(SEARCH_BITS-1){1'b0}}} >> largest_e9);

  channel_leading_zeros #(
    .WIDTH (SEARCH_BITS)
  ) u_leading_zeros (
    .value (search),
    .count (normal_shift)
  );

  assign coarse = normal_input << {normal_shift[4:2], 2'b00};

  logic [1:0]             kind_e10;
  logic [4:0]             exponent_e10;
  logic [WINDOW_BITS-1:0] window_e10;
  logic                   sticky_e10;
  logic [1:0]             fine_shift_e10;

  always_ff @(posedge stage_clk[10]) begin
    kind_e10 <= kind_e9;
    exponent_e10 <= largest_e9 - normal_shift;
    window_e10 <= coarse[NORMAL_BITS-1 -: WINDOW_BITS];
    sticky_e10 <= |coarse[NORMAL_BITS-WINDOW_BITS-1:0];
    fine_shift_e10 <= normal_shift[1:0];
  end

  // EDGE 11: ROUND
  // fine holds the leading bit, ten fraction bits, the round bit and four bits whose OR is the sticky bit.
  logic [15:0] fine;
  logic        round_up;
  logic [15:0] magnitude;
  logic [15:0] value;

  assign fine = {window_e10, sticky_e10} << fine_shift_e10;
  assign round_up = fine[4] && (fine[5] || (|fine[3:0]));
  assign magnitude = {1'b0, exponent_e10, 10'd0} + 16'(fine[15:5]) + 16'(round_up);

  always_comb begin
    case (kind_e10)
      CLASS_FINITE: value = magnitude;
      CLASS_INF:    value = FP16_INF;
      CLASS_NAN:    value = FP16_NAN;
      default:      value = 16'h0000;
    endcase
  end

  always_ff @(posedge stage_clk[11]) begin
    result <= value;
  end

endmodule
