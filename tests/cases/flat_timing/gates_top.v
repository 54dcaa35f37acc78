module gate_quad_case (clk, scan_en, d, q, q_a, q_b);
  input clk;
  input scan_en;
  input d;
  output q;
  output q_a;
  output q_b;

  wire launch_q;
  wire spine_gated_clk;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  ICGx1_ASAP7_75t_R \u_stream_buffer.u_data_gate.u_cell (.CLK(clk), .ENA(launch_q), .SE(scan_en), .GCLK(spine_gated_clk));
  SDFHx1_ASAP7_75t_R capture (.CLK(spine_gated_clk), .D(q), .SE(scan_en), .SI(q), .QN(q));
  gate_tile_case u_tile_a (.clk(clk), .scan_en(scan_en), .d(launch_q), .q(q_a));
  gate_tile_case u_tile_b (.clk(clk), .scan_en(scan_en), .d(launch_q), .q(q_b));
endmodule
