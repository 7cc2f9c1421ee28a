module cell_budget_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire d_held;
  wire d_late;
  wire q_inverted;

  BUFx2_ASAP7_75t_R hold3 (.A(d), .Y(d_held));
  BUFx2_ASAP7_75t_R patch7 (.A(d_held), .Y(d_late));
  SDFHx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk), .D(d_late), .QN(q_inverted), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_R _12_ (.A(q_inverted), .Y(q));
endmodule
