// Unpack of one packed 32-bit texel into three class, exponent and significand channels.
module texel_unpack
  import tfu_pkg::*;
(
  input  logic        format,
  input  logic [31:0] packed_texel,
  output logic [50:0] texel
);

  // FIELDS
  logic [4:0] shared_exponent;
  logic [8:0] shared_mantissa [3];
  logic [4:0] float_exponent [3];
  logic [8:0] float_mantissa [3];        // mantissa left-aligned below the hidden bit

  assign shared_exponent = packed_texel[31:27];
  assign shared_mantissa[0] = packed_texel[8:0];
  assign shared_mantissa[1] = packed_texel[17:9];
  assign shared_mantissa[2] = packed_texel[26:18];

  assign float_exponent[0] = packed_texel[10:6];
  assign float_exponent[1] = packed_texel[21:17];
  assign float_exponent[2] = packed_texel[31:27];
  assign float_mantissa[0] = {packed_texel[5:0], 3'b000};
  assign float_mantissa[1] = {packed_texel[16:11], 3'b000};
  assign float_mantissa[2] = {packed_texel[26:22], 4'b0000};

  // CHANNELS
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [1:0] class_code;
    logic [4:0] exponent;
    logic [9:0] significand;

    always_comb begin
      class_code = CLASS_FINITE;
      exponent = 5'd0;
      significand = 10'd0;
      if (format == FORMAT_RGB9E5) begin
        if (shared_mantissa[channel] == 9'd0) begin
          class_code = CLASS_ZERO;
        end
        else begin
          exponent = shared_exponent;
          significand = {1'b0, shared_mantissa[channel]};
        end
      end
      else if (float_exponent[channel] == 5'd31) begin
        if (float_mantissa[channel] == 9'd0) begin
          class_code = CLASS_INF;
        end
        else begin
          class_code = CLASS_NAN;
        end
      end
      else if (float_exponent[channel] == 5'd0) begin
        if (float_mantissa[channel] == 9'd0) begin
          class_code = CLASS_ZERO;
        end
        else begin
          // Denormal: the value sits at exponent 1 with no hidden bit.
          exponent = 5'd1;
          significand = {1'b0, float_mantissa[channel]};
        end
      end
      else begin
        exponent = float_exponent[channel];
        significand = {1'b1, float_mantissa[channel]};
      end
    end

    assign texel[CHANNEL_BITS * channel +: CHANNEL_BITS] = {class_code, exponent, significand};
  end

endmodule
