module cell_budget_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire q_inverted;

  DFFHQNx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk), .D(d), .QN(q_inverted));
  INVx1_ASAP7_75t_R _12_ (.A(q_inverted), .Y(q));
endmodule
