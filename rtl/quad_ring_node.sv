// Quad node of the register ring, at the south end, and the exit register at the north end.
module quad_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,       // synchronized, sampled by the node's capture register
  input  logic       ring_rst_north,

  // Ring entry and the hop to the first tile
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       node_out_valid,
  output logic [7:0] node_out_data,

  // Hop from the last tile and the ring exit
  input  logic       last_out_valid,
  input  logic [7:0] last_out_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // Core side
  input  logic       clk,
  input  logic       rst,
  input  logic       tiles_ready,
  output logic       hold,
  output logic       toward_zero
);

  // CORE STATE FOR THE RING SIDE
  // Registered so that the ring side's synchronizer sees one flop's output,
  // never a glitch of the gate that combines the two terms.
  logic core_held;

  always_ff @(posedge clk) begin
    core_held <= rst | ~tiles_ready;
  end

  // NODE 0
  // The quad node has the register map and crossing of a tile node. Its core
  // counts as in reset until every tile has finished the metadata clear, so
  // that the ring side sees a reset of any length.
  tile_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .clk            (clk),
    .rst            (rst),
    .clearing       (core_held),
    .hold           (hold),
    .toward_zero    (toward_zero),
    .ring_request   ()
  );

  // EXIT REGISTER
  always_ff @(posedge ring_clk) begin
    if (ring_rst_north) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= last_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (last_out_valid) begin
      ring_out_data <= last_out_data;
    end
  end

endmodule
