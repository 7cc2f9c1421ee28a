// One filter partition: texel store, bank arbiter, crossbar and interpolator.
module filter_partition
  import tfu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // PIXEL IN
  input  logic         pix_valid,
  input  logic [63:0]  pix_data,
  output logic         pix_credit,

  // FILL IN
  input  logic         fill_valid,
  input  logic [6:0]   fill_row,
  input  logic [407:0] fill_texel,
  output logic         fill_credit,

  // CONFIGURATION AND STATUS
  input  logic [1:0]   cfg_format_enable,
  input  logic         cfg_nan_policy,
  output logic         stat_conflict,

  // RESULT
  output logic         res_valid,
  output logic [5:0]   res_quad,
  output logic [63:0]  res_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
