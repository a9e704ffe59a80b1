module slvt_heavy (a, b, clk, y);
  input a, b, clk;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8;
  INVx1_ASAP7_75t_SL u_1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_2 (.A(n1), .B(b), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u_3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_5 (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L u_6 (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_R u_7 (.A(n6), .B(a), .Y(n7));
  INVx1_ASAP7_75t_R u_8 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_9 (.CLK(clk), .D(n8), .QN(y));
  TAPCELL_ASAP7_75t_R u_10 ();
  TIELOx1_ASAP7_75t_R u_11 (.L());
endmodule
