// Load port capture, steering of records to their tile, load_ready and load_busy.
module quad_load_steer (
  input  logic        clk,
  input  logic        rst_south,
  input  logic        rst_centre,
  input  logic        rst_ahead,       // the reset one edge before rst_south
  input  logic        scan_en,
  input  logic        hold,

  // Load port
  input  logic [63:0] load_data,
  input  logic        load_first,
  input  logic        load_last,
  input  logic        load_valid,
  output logic        load_ready,
  output logic        load_busy,

  // Tile state, at the tile pins
  input  logic [3:0]  tile_ld_ready,
  input  logic [3:0]  tile_col_ready,
  input  logic [3:0]  tile_ld_busy,

  // Steered beats
  output logic [3:0]  ld_valid,
  output logic        ld_first,
  output logic        ld_last,
  output logic [63:0] ld_data,

  output logic [3:0]  load_wake,       // to the wake registers
  output logic        tiles_ready      // all col_ready, centre
);

  // SOUTH BAR: RECORD FRAMING
  // A beat outside a record (before the first header after a reset, or after
  // a record's last beat) is taken and dropped here, since no tile would use it.
  logic       accept;
  logic       record_beat;
  logic       in_record;
  logic [1:0] record_tile;
  logic [3:0] select;

  assign accept = load_valid & load_ready;
  assign record_beat = accept & (load_first | in_record);
  assign select = load_first ? 4'b1111 : (4'b0001 << record_tile);
  assign load_wake = {4{record_beat}} & select;

  always_ff @(posedge clk) begin
    if (rst_south) begin
      in_record <= 1'b0;
    end else if (accept) begin
      in_record <= (load_first | in_record) & ~load_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && load_first) begin
      record_tile <= load_data[1:0];
    end
  end

  // SOUTH BAR: CAPTURE REGISTER
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [63:0] capture_data;
  logic [3:0]  capture_select;
  logic        capture_clk;

  always_ff @(posedge clk) begin
    if (rst_south) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= record_beat;
    end
  end

  // The gate opens on the registered load_ready rather than on the beat,
  // because an enable decoded from the pins leaves the gate less than the
  // port's budget ahead of its early clock. A word captured outside a record
  // beat is never steered, since capture_valid stays low.
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (load_ready | hold | rst_south),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_first <= load_first;
    capture_last <= load_last;
    capture_data <= load_data;
    capture_select <= select;
  end

  // CENTRE: STEER REGISTER
  logic steer_clk;

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= {4{capture_valid}} & capture_select;
    end
  end

  clock_gate u_steer_gate (
    .clk       (clk),
    .enable    (capture_valid | hold | rst_centre),
    .scan_en   (scan_en),
    .gated_clk (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    ld_first <= capture_first;
    ld_last <= capture_last;
    ld_data <= capture_data;
  end

  // CENTRE: TILE STATE CAPTURE
  logic loads_ready;
  logic tiles_busy;
  logic arriving;        // a beat sits in a tile's input register

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      loads_ready <= 1'b0;
      tiles_ready <= 1'b0;
      tiles_busy <= 1'b0;
      arriving <= 1'b0;
    end else begin
      loads_ready <= (&tile_ld_ready) & (&tile_col_ready);
      tiles_ready <= &tile_col_ready;
      tiles_busy <= |tile_ld_busy;
      arriving <= |ld_valid;
    end
  end

  // SOUTH BAR: PORT REGISTERS
  // load_ready falls one edge ahead of the reset, so no beat is taken into a
  // reset.
  always_ff @(posedge clk) begin
    load_ready <= ~rst_ahead & loads_ready;
  end

  // load_busy covers a record beat at the pins, in the capture and steer
  // registers and in the tile's input register. From there on the tile's
  // ld_busy, one edge later through the centre capture, holds it.
  always_ff @(posedge clk) begin
    if (rst_south) begin
      load_busy <= 1'b0;
    end else begin
      load_busy <= record_beat | capture_valid | (|ld_valid) | arriving | tiles_busy;
    end
  end

  // CHECKS

  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst_centre),
    .armed (checks_armed)
  );

  busy_taken_over: assert property (@(posedge clk) disable iff (!checks_armed || rst_centre !== 1'b0) arriving |=> tiles_busy);

endmodule
