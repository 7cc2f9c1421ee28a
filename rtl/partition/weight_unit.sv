// Bilinear weights of the four footprint slots.
module weight_unit (
  input  logic             clk_e5,           // gated stage clocks
  input  logic             clk_e6,
  input  logic [7:0]       in_frac_u,
  input  logic [7:0]       in_frac_v,
  output logic [3:0]       weight_nonzero,   // in the cycle before edge 5
  output logic [3:0][16:0] weight            // from edge 6
);

  // ZERO-WEIGHT MASK
  // Slot 0 always has weight, because 256 - u and 256 - v are never zero.
  assign weight_nonzero = {(|in_frac_u) && (|in_frac_v), |in_frac_v, |in_frac_u, 1'b1};

  // EDGE 5
  logic [7:0] frac_u;
  logic [7:0] frac_v;

  always_ff @(posedge clk_e5) begin
    frac_u <= in_frac_u;
    frac_v <= in_frac_v;
  end

  // EDGE 6: PRODUCTS
  // Only slot 0 reaches 2^16 (u = v = 0), so the other weights are held in 16 bits.
  logic [8:0]       rest_u;                // 256 - u, 1 to 256
  logic [8:0]       rest_v;
  logic [16:0]      weight_first;
  logic [3:1][15:0] weight_other;

  assign rest_u = 9'd256 - {1'b0, frac_u};
  assign rest_v = 9'd256 - {1'b0, frac_v};

  always_ff @(posedge clk_e6) begin
    weight_first <= 17'(rest_u) * 17'(rest_v);
    weight_other[1] <= 16'(frac_u) * 16'(rest_v);
    weight_other[2] <= 16'(rest_u) * 16'(frac_v);
    weight_other[3] <= 16'(frac_u) * 16'(frac_v);
  end

  assign weight = {{1'b0, weight_other[3]}, {1'b0, weight_other[2]}, {1'b0, weight_other[1]}, weight_first};

endmodule
