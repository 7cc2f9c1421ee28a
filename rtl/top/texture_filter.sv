// Texture filter pipe: four filter partitions under a shared top.
module texture_filter
  import tfu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,

  // FILL
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,
  input  logic [1:0]   fill_partition,
  input  logic [6:0]   fill_row,
  input  logic         fill_format,

  // RETURN
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [255:0] ret_data,

  // RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [75:0]  scan_in,
  output logic [75:0]  scan_out
);

endmodule
