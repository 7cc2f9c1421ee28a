// Behavioural model of the ASAP7 integrated clock gate for gate-level runs.
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;                    // open while CLK is low

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
