module outside_list (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AO32x1_ASAP7_75t_R u_and_or (.A1(n1), .A2(b), .A3(c), .B1(a), .B2(c), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule
