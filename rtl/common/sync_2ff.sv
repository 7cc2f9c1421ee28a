// Two-stage synchronizer for one signal into the clock domain of clk.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;                          // first stage, may go metastable

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
