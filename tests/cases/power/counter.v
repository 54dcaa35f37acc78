module power_case (clk, rst_n, out);
  input clk;
  input rst_n;
  output out;

  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire d0;
  wire d1;
  wire d2;
  wire d3;

  DFFHQNx1_ASAP7_75t_R toggle_0 (.CLK(clk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R toggle_1 (.CLK(clk), .D(d1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R toggle_2 (.CLK(clk), .D(d2), .QN(q2));
  DFFHQNx1_ASAP7_75t_R toggle_3 (.CLK(clk), .D(d3), .QN(q3));
  AND2x2_ASAP7_75t_R clear_0 (.A(q0), .B(rst_n), .Y(d0));
  AND2x2_ASAP7_75t_R clear_1 (.A(q1), .B(rst_n), .Y(d1));
  AND2x2_ASAP7_75t_R clear_2 (.A(q2), .B(rst_n), .Y(d2));
  AND2x2_ASAP7_75t_R clear_3 (.A(q3), .B(rst_n), .Y(d3));
  BUFx2_ASAP7_75t_R drive (.A(q3), .Y(out));
endmodule
