module slvt_case (a, b, y);
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  INVx1_ASAP7_75t_SL u_1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_2 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_3 (.A(n2), .B(b), .Y(n3));
  BUFx2_ASAP7_75t_SL u_4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_6 (.A(n5), .Y(n6));
  NAND2xp5_ASAP7_75t_R u_7 (.A(n6), .B(b), .Y(n7));
  BUFx2_ASAP7_75t_R u_8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_L u_9 (.A(n8), .Y(n9));
  INVx1_ASAP7_75t_L u_10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_SL u_fill_1 ();
  FILLER_ASAP7_75t_SL u_fill_2 ();
endmodule
