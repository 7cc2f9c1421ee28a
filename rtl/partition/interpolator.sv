// Bilinear filter of one pixel: slot weights, then the red, green and blue channels.
module interpolator
  import tfu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_zero,
  input  logic [5:0]   in_quad,
  input  logic [203:0] in_texels,
  input  logic [7:0]   in_frac_u,
  input  logic [7:0]   in_frac_v,
  input  logic         in_nan_policy,
  output logic         out_valid,
  output logic [5:0]   out_quad,
  output logic [63:0]  out_data
);

  // LANE COUNT
  // The channels form the four slot products in one pass, so no other lane count is built.
  if (TEXEL_LANES != 4) begin : g_lanes_check
    $error("interpolator supports TEXEL_LANES = 4 only, got %0d", TEXEL_LANES);
  end

  // VALID PIPELINE
  logic [11:5] stage_valid;
  logic [11:5] stage_load;

  assign stage_load = {stage_valid[10:5], in_valid};

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= stage_load;
  end

  assign out_valid = stage_valid[11];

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

  // QUAD AND ZERO FLAG
  logic [11:5][5:0] quad;
  logic [10:5]      zero;
  logic             alpha_one;           // alpha is 1.0 unless the pixel returns zero

  always_ff @(posedge stage_clk[5]) begin
    quad[5] <= in_quad;
    zero[5] <= in_zero;
  end

  for (genvar n = 6; n <= 10; n++) begin : g_sideband
    always_ff @(posedge stage_clk[n]) begin
      quad[n] <= quad[n-1];
      zero[n] <= zero[n-1];
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    quad[11] <= quad[10];
    alpha_one <= !zero[10];
  end

  assign out_quad = quad[11];

  // WEIGHTS
  logic [3:0]       weight_nonzero;
  logic [3:0][16:0] weight;

  weight_unit u_weight_unit (
    .clk_e5         (stage_clk[5]),
    .clk_e6         (stage_clk[6]),
    .in_frac_u      (in_frac_u),
    .in_frac_v      (in_frac_v),
    .weight_nonzero (weight_nonzero),
    .weight         (weight)
  );

  // CHANNELS
  logic [2:0][TEXEL_LANES-1:0][CHANNEL_BITS-1:0] channel_texels;
  logic [2:0][15:0]                              channel_result;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int t = 0; t < TEXEL_LANES; t++) begin
        channel_texels[c][t] = in_texels[TEXEL_BITS*t + CHANNEL_BITS*c +: CHANNEL_BITS];
      end
    end
  end

  channel_filter u_channel_red (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .stage_load        (stage_load),
    .in_zero           (in_zero),
    .in_nan_policy     (in_nan_policy),
    .in_weight_nonzero (weight_nonzero),
    .in_channel        (channel_texels[0]),
    .weight            (weight),
    .result            (channel_result[0])
  );

  channel_filter u_channel_green (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .stage_load        (stage_load),
    .in_zero           (in_zero),
    .in_nan_policy     (in_nan_policy),
    .in_weight_nonzero (weight_nonzero),
    .in_channel        (channel_texels[1]),
    .weight            (weight),
    .result            (channel_result[1])
  );

  channel_filter u_channel_blue (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .stage_load        (stage_load),
    .in_zero           (in_zero),
    .in_nan_policy     (in_nan_policy),
    .in_weight_nonzero (weight_nonzero),
    .in_channel        (channel_texels[2]),
    .weight            (weight),
    .result            (channel_result[2])
  );

  // RESULT
  assign out_data = {alpha_one ? FP16_ONE : 16'h0000, channel_result[2], channel_result[1], channel_result[0]};

endmodule
