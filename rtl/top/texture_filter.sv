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

  logic         core_port_rst_n;
  logic         core_logic_rst_n;
  logic         ring_port_rst_n;
  logic         ring_logic_rst_n;

  logic [1:0]   cfg_format_enable;
  logic         cfg_nan_policy;
  logic         cfg_valid;
  logic         cfg_apply_pending;
  logic         pipe_empty;

  logic [3:0]   pix_valid;
  logic [255:0] pix_data;
  logic [3:0]   pix_credit;
  logic [3:0]   broadcast_valid;
  logic [6:0]   broadcast_row;
  logic [407:0] broadcast_texel;
  logic [3:0]   fill_credit;
  logic [3:0]   stat_conflict;
  logic [3:0]   res_valid;
  logic [23:0]  res_quad;
  logic [255:0] res_data;

  logic         slot_release;
  logic         stall_request;
  logic         stall_fill;
  logic         stall_return;
  logic [2:0]   conflict_count;

  // RESETS
  reset_control u_reset_control (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .core_port_rst_n  (core_port_rst_n),
    .core_logic_rst_n (core_logic_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .ring_logic_rst_n (ring_logic_rst_n)
  );

  // PARTITION RESETS
  // Each partition takes the logic reset from a register of its own near its
  // pin. The top's reset tree alone reaches the partition pins later than
  // their input budget allows.
  logic [3:0]   partition_rst_n;

  always_ff @(posedge core_clk) begin
    partition_rst_n <= {4{core_logic_rst_n}};
  end

  // REQUEST INPUT
  request_input u_request_input (
    .clk               (core_clk),
    .port_rst_n        (core_port_rst_n),
    .logic_rst_n       (core_logic_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .cfg_valid         (cfg_valid),
    .cfg_apply_pending (cfg_apply_pending),
    .pipe_empty        (pipe_empty),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_credit        (pix_credit),
    .slot_release      (slot_release),
    .stall_request     (stall_request)
  );

  // FILL INPUT
  fill_input u_fill_input (
    .clk             (core_clk),
    .port_rst_n      (core_port_rst_n),
    .logic_rst_n     (core_logic_rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .fill_partition  (fill_partition),
    .fill_row        (fill_row),
    .fill_format     (fill_format),
    .broadcast_valid (broadcast_valid),
    .broadcast_row   (broadcast_row),
    .broadcast_texel (broadcast_texel),
    .fill_credit     (fill_credit),
    .stall_fill      (stall_fill)
  );

  // PARTITIONS
  filter_partition u_partition0 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[0]),
    .pix_valid         (pix_valid[0]),
    .pix_data          (pix_data[63:0]),
    .pix_credit        (pix_credit[0]),
    .fill_valid        (broadcast_valid[0]),
    .fill_row          (broadcast_row),
    .fill_texel        (broadcast_texel),
    .fill_credit       (fill_credit[0]),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .stat_conflict     (stat_conflict[0]),
    .res_valid         (res_valid[0]),
    .res_quad          (res_quad[5:0]),
    .res_data          (res_data[63:0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:0]),
    .scan_out          (scan_out[15:0])
  );

  filter_partition u_partition1 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[1]),
    .pix_valid         (pix_valid[1]),
    .pix_data          (pix_data[127:64]),
    .pix_credit        (pix_credit[1]),
    .fill_valid        (broadcast_valid[1]),
    .fill_row          (broadcast_row),
    .fill_texel        (broadcast_texel),
    .fill_credit       (fill_credit[1]),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .stat_conflict     (stat_conflict[1]),
    .res_valid         (res_valid[1]),
    .res_quad          (res_quad[11:6]),
    .res_data          (res_data[127:64]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:16]),
    .scan_out          (scan_out[31:16])
  );

  filter_partition u_partition2 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[2]),
    .pix_valid         (pix_valid[2]),
    .pix_data          (pix_data[191:128]),
    .pix_credit        (pix_credit[2]),
    .fill_valid        (broadcast_valid[2]),
    .fill_row          (broadcast_row),
    .fill_texel        (broadcast_texel),
    .fill_credit       (fill_credit[2]),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .stat_conflict     (stat_conflict[2]),
    .res_valid         (res_valid[2]),
    .res_quad          (res_quad[17:12]),
    .res_data          (res_data[191:128]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[47:32]),
    .scan_out          (scan_out[47:32])
  );

  filter_partition u_partition3 (
    .core_clk          (core_clk),
    .core_rst_n        (partition_rst_n[3]),
    .pix_valid         (pix_valid[3]),
    .pix_data          (pix_data[255:192]),
    .pix_credit        (pix_credit[3]),
    .fill_valid        (broadcast_valid[3]),
    .fill_row          (broadcast_row),
    .fill_texel        (broadcast_texel),
    .fill_credit       (fill_credit[3]),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .stat_conflict     (stat_conflict[3]),
    .res_valid         (res_valid[3]),
    .res_quad          (res_quad[23:18]),
    .res_data          (res_data[255:192]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[63:48]),
    .scan_out          (scan_out[63:48])
  );

  // RETURN BUFFER
  return_buffer u_return_buffer (
    .clk          (core_clk),
    .port_rst_n   (core_port_rst_n),
    .logic_rst_n  (core_logic_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_quad     (res_quad),
    .res_data     (res_data),
    .ret_valid    (ret_valid),
    .ret_ready    (ret_ready),
    .ret_data     (ret_data),
    .slot_release (slot_release),
    .stall_return (stall_return)
  );

  // BANK CONFLICT COUNT
  // The sum is registered because stat_conflict arrives late in the cycle and
  // the counter behind it is 32 bits wide. Conflicts are counted one edge later.
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      conflict_count <= 3'd0;
    end
    else begin
      conflict_count <= 3'(stat_conflict[0]) + 3'(stat_conflict[1]) + 3'(stat_conflict[2]) + 3'(stat_conflict[3]);
    end
  end

  // RING UNIT
  ring_unit u_ring_unit (
    .ring_clk          (ring_clk),
    .ring_port_rst_n   (ring_port_rst_n),
    .ring_logic_rst_n  (ring_logic_rst_n),
    .core_clk          (core_clk),
    .core_logic_rst_n  (core_logic_rst_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .cfg_format_enable (cfg_format_enable),
    .cfg_nan_policy    (cfg_nan_policy),
    .cfg_valid         (cfg_valid),
    .cfg_apply_pending (cfg_apply_pending),
    .pipe_empty        (pipe_empty),
    .stall_request     (stall_request),
    .stall_fill        (stall_fill),
    .stall_return      (stall_return),
    .conflict_count    (conflict_count)
  );

  // Scan outputs of the top's own chains are driven once the chains are stitched.
  assign scan_out[75:64] = 12'd0;

endmodule
