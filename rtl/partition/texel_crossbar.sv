// Eight-to-four crossbar from the banks and the fill buffer into the texel register.
module texel_crossbar
  import tfu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,

  // SELECTS
  input  logic                         select_valid,
  input  logic                         select_zero,
  input  logic [3:0]                   select_load,
  input  logic [3:0][7:0]              select_bank,
  input  logic [7:0]                   select_forward,
  input  logic [7:0][3:0]              select_forward_entry,
  input  logic [7:0]                   select_frac_u,
  input  logic [7:0]                   select_frac_v,
  input  logic [5:0]                   select_quad,

  // SOURCES
  input  logic [7:0][63:0]             bank_read_data,
  input  logic [3:0][8*TEXEL_BITS-1:0] fill_texel,

  // TEXEL REGISTER
  output logic                         in_valid,
  output logic                         in_zero,
  output logic [5:0]                   in_quad,
  output logic [4*TEXEL_BITS-1:0]      in_texels,
  output logic [7:0]                   in_frac_u,
  output logic [7:0]                   in_frac_v
);

  // BANK SOURCES
  // The fill buffer side settles from registers while the bank read is still under way.
  logic [7:0][TEXEL_BITS-1:0] forward_texel;
  logic [7:0][TEXEL_BITS-1:0] bank_texel;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      forward_texel[b] = '0;
      for (int f = 0; f < 4; f++) begin
        forward_texel[b] = forward_texel[b] |
                           ({TEXEL_BITS{select_forward_entry[b][f]}} & fill_texel[f][TEXEL_BITS * b +: TEXEL_BITS]);
      end
      bank_texel[b] = select_forward[b] ? forward_texel[b] : bank_read_data[b][TEXEL_BITS-1:0];
    end
  end

  // CROSSBAR
  logic [3:0][TEXEL_BITS-1:0] slot_texel;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_texel[s] = '0;
      for (int b = 0; b < 8; b++) begin
        slot_texel[s] = slot_texel[s] | ({TEXEL_BITS{select_bank[s][b]}} & bank_texel[b]);
      end
    end
  end

  // TEXEL REGISTER
  // A slot loads in the cycle after its bank read, so a conflicting pixel collects its slots over several cycles.
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                  slot_clk;
    logic [TEXEL_BITS-1:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (select_load[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= slot_texel[s];
    end

    assign in_texels[TEXEL_BITS * s +: TEXEL_BITS] = stored;
  end

  logic pixel_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    in_zero <= select_zero;
    in_quad <= select_quad;
    in_frac_u <= select_frac_u;
    in_frac_v <= select_frac_v;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= select_valid;
    end
  end

endmodule
