module power_case (clk, out);
  input clk;
  output out;

  wire q0;
  wire q1;
  wire q2;
  wire q3;

  DFFHQNx1_ASAP7_75t_R toggle_0 (.CLK(clk), .D(q0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R toggle_1 (.CLK(clk), .D(q1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R toggle_2 (.CLK(clk), .D(q2), .QN(q2));
  DFFHQNx1_ASAP7_75t_R toggle_3 (.CLK(clk), .D(q3), .QN(q3));
  BUFx2_ASAP7_75t_R drive (.A(q3), .Y(out));
endmodule
