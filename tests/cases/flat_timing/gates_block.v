module gate_tile_case (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;

  wire gated_clk;

  ICGx1_ASAP7_75t_R \u_clock_control.u_root_gate.u_cell (.CLK(clk), .ENA(d), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R capture (.CLK(gated_clk), .D(q), .SE(scan_en), .SI(q), .QN(q));
  fakeram_256x64 u_sram (.clk(gated_clk));
endmodule
