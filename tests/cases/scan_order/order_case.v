module order_case (clk, ring_clk, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire request;
  wire request_first;
  wire request_seen;
  wire acknowledge;
  wire acknowledge_first;
  wire reset_first;
  wire reset_held;
  wire low;
  wire spare_out;

  // Chain 0: the request synchronizer's first stage leaves for the acknowledge
  // register, and only then reaches its own second stage
  SDFHx1_ASAP7_75t_R \u_ring_node.u_request_sync.first$_DFF_P_  (.CLK(clk), .D(request), .SE(scan_en), .SI(scan_in[0]), .QN(request_first));
  SDFHx1_ASAP7_75t_R \u_ring_node.acknowledge$_DFF_P_  (.CLK(clk), .D(request_seen), .SE(scan_en), .SI(request_first), .QN(acknowledge));
  SDFHx1_ASAP7_75t_R \u_ring_node.u_request_sync.q$_DFF_P_  (.CLK(clk), .D(request_first), .SE(scan_en), .SI(acknowledge), .QN(scan_out[0]));
  INVx1_ASAP7_75t_R \u_ring_node.seen_inverter  (.A(scan_out[0]), .Y(request_seen));

  // Chain 1: the acknowledge synchronizer in stage order
  SDFHx1_ASAP7_75t_R \u_ring_node.request$_DFF_P_  (.CLK(ring_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(request));
  SDFHx1_ASAP7_75t_R \u_ring_node.u_acknowledge_sync.first$_DFF_P_  (.CLK(ring_clk), .D(acknowledge), .SE(scan_en), .SI(request), .QN(acknowledge_first));
  SDFHx1_ASAP7_75t_R \u_ring_node.u_acknowledge_sync.q$_DFF_P_  (.CLK(ring_clk), .D(acknowledge_first), .SE(scan_en), .SI(acknowledge_first), .QN(scan_out[1]));

  // A reset synchronizer, out of the chains
  DFFHQNx1_ASAP7_75t_R \u_reset.u_core_sync.stage[0]$_DFF_P_  (.CLK(clk), .D(low), .QN(reset_first));
  DFFHQNx1_ASAP7_75t_R \u_reset.u_core_sync.stage[1]$_DFF_P_  (.CLK(clk), .D(reset_first), .QN(reset_held));

  // Spare cells, inputs tied low, outputs open
  TIELOx1_ASAP7_75t_R spare_0_tielo_0 (.L(low));
  SDFHx1_ASAP7_75t_R spare_0_dff_0 (.CLK(clk), .D(low), .SE(low), .SI(low), .QN(spare_out));
  NAND2xp33_ASAP7_75t_R spare_0_nand2_0 (.A(low), .B(low), .Y());
endmodule
