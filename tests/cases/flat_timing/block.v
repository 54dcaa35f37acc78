module tile_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire clock_1;
  wire clock_2;
  wire clock_3;

  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clock_3), .D(d), .QN(q));
  fakeram_256x64 u_sram (.clk(clock_3));
endmodule
