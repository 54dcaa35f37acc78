module power_sram_case (clk, data_0, data_1, data_2, data_3, out);
  input clk;
  input data_0;
  input data_1;
  input data_2;
  input data_3;
  output out;

  wire select;

  BUFx2_ASAP7_75t_R drive (.A(data_3), .Y(out));
  INVx1_ASAP7_75t_R select_driver (.A(data_0), .Y(select));
  fakeram_256x64 u_sram (.clk(clk), .ce_in(select), .we_in(select),
    .addr_in({data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0}),
    .wd_in({data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0, data_3, data_2, data_1, data_0}));
endmodule
