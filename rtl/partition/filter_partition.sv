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

  // PORT REGISTERS
  logic                    reset_n;                // core_rst_n, used synchronously
  logic                    fill_pin_valid;
  logic [6:0]              fill_pin_row;
  logic [407:0]            fill_pin_texel;
  logic [1:0]              format_enable;
  logic                    nan_policy;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
    fill_pin_row <= fill_row;
    fill_pin_texel <= fill_texel;
    format_enable <= cfg_format_enable;
    nan_policy <= cfg_nan_policy;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      fill_pin_valid <= 1'b0;
    end else begin
      fill_pin_valid <= fill_valid;
    end
  end

  // PIXEL QUEUE
  logic                    grant;
  logic                    head_leave;
  logic                    head_valid;
  logic                    head_zero;
  logic [3:0][2:0]         head_bank;
  logic [1:0]              read_cycle;
  logic [3:0]              head_active;
  logic                    head_final;
  logic [7:0]              head_bank_read;
  logic [7:0][6:0]         head_bank_row;
  logic [3:0]              head_forward;
  logic [3:0][1:0]         head_forward_entry;
  logic [7:0]              head_frac_u;
  logic [7:0]              head_frac_v;
  logic [5:0]              head_quad;
  logic [7:0][3:0]         block_count;
  logic [3:0]              fill_entry_valid;
  logic [3:0][6:0]         fill_entry_row;
  logic [3:0][3:0]         fill_entry_older;
  logic [3:0]              fill_entry_allocate;
  logic [3:0]              fill_entry_freed;
  logic [3:0][407:0]       fill_entry_texel;

  pixel_queue u_pixel_queue (
    .clk                (core_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .pix_valid          (pix_valid),
    .pix_data           (pix_data),
    .format_enable      (format_enable),
    .fill_valid         (fill_entry_valid),
    .fill_row           (fill_entry_row),
    .fill_older         (fill_entry_older),
    .fill_allocate      (fill_entry_allocate),
    .fill_freed         (fill_entry_freed),
    .probe_row          (fill_pin_row),
    .block_count        (block_count),
    .grant              (grant),
    .read_cycle         (read_cycle),
    .head_valid         (head_valid),
    .head_zero          (head_zero),
    .head_bank          (head_bank),
    .head_active        (head_active),
    .head_final         (head_final),
    .head_bank_read     (head_bank_read),
    .head_bank_row      (head_bank_row),
    .head_forward       (head_forward),
    .head_forward_entry (head_forward_entry),
    .head_frac_u        (head_frac_u),
    .head_frac_v        (head_frac_v),
    .head_quad          (head_quad)
  );

  // FILL BUFFER
  logic [7:0]              bank_read;
  logic [7:0]              write_ready;
  logic [7:0][6:0]         write_row;
  logic [7:0][50:0]        write_texel;
  logic                    force_request;

  fill_buffer u_fill_buffer (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .pin_valid       (fill_pin_valid),
    .pin_row         (fill_pin_row),
    .pin_texel       (fill_pin_texel),
    .pin_block_count (block_count),
    .bank_read       (bank_read),
    .pixel_leave     (head_leave),
    .write_ready     (write_ready),
    .write_row       (write_row),
    .write_texel     (write_texel),
    .force_request   (force_request),
    .entry_valid     (fill_entry_valid),
    .entry_row       (fill_entry_row),
    .entry_older     (fill_entry_older),
    .entry_allocate  (fill_entry_allocate),
    .entry_freed     (fill_entry_freed),
    .entry_texel     (fill_entry_texel),
    .fill_credit     (fill_credit)
  );

  // BANK ARBITER
  logic [7:0]              bank_enable;
  logic [7:0]              bank_write;
  logic [7:0][6:0]         bank_address;
  logic                    select_valid;
  logic                    select_zero;
  logic [3:0]              select_load;
  logic [3:0][7:0]         select_bank;
  logic [7:0]              select_forward;
  logic [7:0][3:0]         select_forward_entry;
  logic [7:0]              select_frac_u;
  logic [7:0]              select_frac_v;
  logic [5:0]              select_quad;

  bank_arbiter u_bank_arbiter (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .head_valid           (head_valid),
    .head_zero            (head_zero),
    .head_bank            (head_bank),
    .head_active          (head_active),
    .head_final           (head_final),
    .head_bank_read       (head_bank_read),
    .head_bank_row        (head_bank_row),
    .head_forward         (head_forward),
    .head_forward_entry   (head_forward_entry),
    .head_frac_u          (head_frac_u),
    .head_frac_v          (head_frac_v),
    .head_quad            (head_quad),
    .grant                (grant),
    .head_leave           (head_leave),
    .read_cycle           (read_cycle),
    .force_request        (force_request),
    .write_ready          (write_ready),
    .write_row            (write_row),
    .bank_read            (bank_read),
    .bank_enable          (bank_enable),
    .bank_write           (bank_write),
    .bank_address         (bank_address),
    .select_valid         (select_valid),
    .select_zero          (select_zero),
    .select_load          (select_load),
    .select_bank          (select_bank),
    .select_forward       (select_forward),
    .select_forward_entry (select_forward_entry),
    .select_frac_u        (select_frac_u),
    .select_frac_v        (select_frac_v),
    .select_quad          (select_quad),
    .pix_credit           (pix_credit),
    .stat_conflict        (stat_conflict)
  );

  // TEXEL BANKS
  logic [7:0][63:0]        bank_write_data;
  logic [7:0][63:0]        bank_read_data;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_data[b] = {13'd0, write_texel[b]};
    end
  end

  texel_bank u_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  texel_bank u_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  texel_bank u_bank2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  texel_bank u_bank3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  texel_bank u_bank4 (
    .clk        (core_clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  texel_bank u_bank5 (
    .clk        (core_clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  texel_bank u_bank6 (
    .clk        (core_clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  texel_bank u_bank7 (
    .clk        (core_clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // CROSSBAR AND TEXEL REGISTER
  logic                    in_valid;
  logic                    in_zero;
  logic [5:0]              in_quad;
  logic [203:0]            in_texels;
  logic [7:0]              in_frac_u;
  logic [7:0]              in_frac_v;

  texel_crossbar u_texel_crossbar (
    .clk                  (core_clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .select_valid         (select_valid),
    .select_zero          (select_zero),
    .select_load          (select_load),
    .select_bank          (select_bank),
    .select_forward       (select_forward),
    .select_forward_entry (select_forward_entry),
    .select_frac_u        (select_frac_u),
    .select_frac_v        (select_frac_v),
    .select_quad          (select_quad),
    .bank_read_data       (bank_read_data),
    .fill_texel           (fill_entry_texel),
    .in_valid             (in_valid),
    .in_zero              (in_zero),
    .in_quad              (in_quad),
    .in_texels            (in_texels),
    .in_frac_u            (in_frac_u),
    .in_frac_v            (in_frac_v)
  );

  // INTERPOLATOR
  interpolator u_interpolator (
    .core_clk      (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_zero       (in_zero),
    .in_quad       (in_quad),
    .in_texels     (in_texels),
    .in_frac_u     (in_frac_u),
    .in_frac_v     (in_frac_v),
    .in_nan_policy (nan_policy),
    .out_valid     (res_valid),
    .out_quad      (res_quad),
    .out_data      (res_data)
  );

  // SCAN
  // The chains are stitched after placement and drive scan_out then.
  assign scan_out = '0;

endmodule
