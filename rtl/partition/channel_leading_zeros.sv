// Leading-zero count of a word that holds at least one set bit.
module channel_leading_zeros #(
  parameter int WIDTH = 32               // a power of two
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count
);

  localparam int LEVELS = $clog2(WIDTH);

  // COUNT TREE
  // Level l splits the word into groups of 2^l bits and gives, per group, whether it holds a one
  // and the zeros above its first one.
  for (genvar l = 1; l <= LEVELS; l++) begin : g_level
    localparam int GROUPS = WIDTH >> l;

    logic [GROUPS-1:0]        any;
    logic [GROUPS-1:0][l-1:0] zeros;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (l == 1) begin : g_bits
        assign any[g] = value[2*g+1] | value[2*g];
        assign zeros[g] = !value[2*g+1];
      end
      else begin : g_merge
        logic         upper_any;
        logic [l-2:0] upper_zeros;
        logic [l-2:0] lower_zeros;

        assign upper_any = g_level[l-1].any[2*g+1];
        assign upper_zeros = g_level[l-1].zeros[2*g+1];
        assign lower_zeros = g_level[l-1].zeros[2*g];
        assign any[g] = upper_any | g_level[l-1].any[2*g];
        assign zeros[g] = upper_any ? {1'b0, upper_zeros} : {1'b1, lower_zeros};
      end
    end
  end

  assign count = g_level[LEVELS].zeros[0];

endmodule
