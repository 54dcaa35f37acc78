// Enables the assertions of a module once its reset has been seen for a number of edges.
module check_arm #(
  parameter int EDGES = 2
) (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  // Starts at zero even from a random state, so that no assertion judges the
  // registers before the first reset has reached them. Only assertions read
  // it, so synthesis removes it. Two edges are all that the shortest reset
  // gives the spine, and a random start cannot fake them before the reset
  // itself arrives.
  logic [2:0] reset_edges = 3'd0;

  always_ff @(posedge clk) begin
    if (!armed) begin
      reset_edges <= rst ? reset_edges + 3'd1 : 3'd0;
    end
  end

  assign armed = reset_edges == 3'(EDGES);

endmodule
