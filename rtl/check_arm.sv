// Enables the assertions of a module once its reset has been seen for a number of edges.
module check_arm #(
  parameter int EDGES = 2,
  parameter int SETTLE = 6
) (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // Starts at zero even from a random state, so that no assertion judges the
  // registers before the first reset has reached them. Only assertions read
  // it, so synthesis removes it.
  logic [2:0] reset_edges = 3'd0;

  // From a random start the reset synchronizers ahead of this module can
  // pass a reset of one edge that the pins never gave, so counting begins
  // only after the first SETTLE edges.
  logic [3:0] edges_seen = 4'd0;
  logic       settled;

  assign settled = edges_seen == 4'(SETTLE);

  always_ff @(posedge clk) begin
    if (!settled) begin
      edges_seen <= edges_seen + 4'd1;
    end
    if (!armed) begin
      reset_edges <= rst && settled ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'(EDGES);

endmodule
