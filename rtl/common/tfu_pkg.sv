// Shared sizes and field positions of the texture filter pipe.
package tfu_pkg;

  // SIZING
  localparam int TEXEL_LANES = 4;        // texel products per channel per cycle
  localparam int FRAC_BITS = 27;         // aligned significand fraction bits
  localparam int PARTITIONS = 4;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 128;
  localparam int QUAD_SLOTS = 64;
  localparam int PIXEL_QUEUE_DEPTH = 12;
  localparam int FILL_BUFFER_DEPTH = 4;
  localparam int FILL_FORCE_WAIT = 16;   // cycles before a fill takes its banks ahead of pixels

  // PIXEL FIELDS
  localparam int PIX_ACTIVE = 0;
  localparam int PIX_FORMAT = 1;
  localparam int PIX_SLOT0 = 2;          // slot t at PIX_SLOT0 + 10t
  localparam int PIX_FRAC_U = 42;
  localparam int PIX_FRAC_V = 50;
  localparam int PIX_QUAD = 58;          // quad slot, partition side only

  // UNPACKED TEXEL
  localparam int CHANNEL_BITS = 17;      // {class[1:0], e[4:0], s[9:0]}
  localparam int TEXEL_BITS = 3 * CHANNEL_BITS;

  localparam logic [1:0] CLASS_FINITE = 2'd0;
  localparam logic [1:0] CLASS_ZERO = 2'd1;
  localparam logic [1:0] CLASS_INF = 2'd2;
  localparam logic [1:0] CLASS_NAN = 2'd3;

  localparam logic FORMAT_RGB9E5 = 1'b0;
  localparam logic FORMAT_R11G11B10 = 1'b1;

  // FP16 CONSTANTS
  localparam logic [15:0] FP16_ONE = 16'h3C00;
  localparam logic [15:0] FP16_INF = 16'h7C00;
  localparam logic [15:0] FP16_NAN = 16'h7E00;

endpackage
