// Saturating 32-bit event counter that adds up to four in a cycle.
module stall_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end
    else if (sum[32]) begin
      count <= 32'hFFFF_FFFF;
    end
    else begin
      count <= sum[31:0];
    end
  end

endmodule
