// Reset synchronizers and the spine's reset capture registers.
module quad_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  output logic tile_rst_n,        // to the tiles' reset capture registers
  output logic tile_ring_rst_n,
  output logic rst_ahead,         // the capture registers' input
  output logic rst_south,
  output logic rst_centre,
  output logic rst_north,
  output logic ring_rst_north
);

  // SYNCHRONIZERS
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (tile_rst_n)
  );

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (tile_ring_rst_n)
  );

  assign rst_ahead = ~tile_rst_n;

  // CAPTURE REGISTERS
  // Each samples the synchronizer on the same edge as the tiles' capture
  // registers, so that every register of a domain leaves reset together.
  // The quad ring node holds its own capture register, as a tile node does.
  always_ff @(posedge clk) begin
    rst_south <= ~tile_rst_n;
    rst_centre <= ~tile_rst_n;
    rst_north <= ~tile_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_north <= ~tile_ring_rst_n;
  end

endmodule
