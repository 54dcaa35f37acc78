// Operand buffer at the south pins, with stream_ready, write bubbles and wake.
module quad_stream_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,       // the reset one edge before rst
  input  logic         scan_en,
  input  logic         hold,

  // Stream port
  input  logic [255:0] stream_data,
  input  logic [7:0]   stream_fold,
  input  logic         stream_valid,
  output logic         stream_ready,

  // Tile state
  input  logic         tiles_ready,     // all col_ready, captured in the centre
  input  logic [3:0]   ld_pending,      // tile pins
  input  logic [3:0]   load_wake,       // load beats taken at the pins, by tile

  // Operand stage
  output logic         op_valid,
  output logic [7:0]   op_fold,
  output logic [255:0] op_data,
  output logic [3:0]   op_bubble,
  output logic [3:0]   wake
);

  logic       accept;
  logic [3:0] grant;     // bubble marks of the current slot

  assign accept = stream_valid & stream_ready;

  // STREAM READY
  // The reset one edge ahead lowers stream_ready before the first edge on
  // which the operand stage is reset, so no column is taken into a reset.
  always_ff @(posedge clk) begin
    stream_ready <= ~rst_ahead & tiles_ready & ~(|ld_pending);
  end

  // BUBBLE GRANTS
  // Every ld_pending pulse is granted the very next slot, so a tile never has
  // more than one request outstanding and the grant register is its count.
  // Pulses from several tiles in one cycle share one bubble.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
    end else begin
      grant <= ld_pending;
    end
  end

  // OPERAND STAGE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_bubble <= '0;
      wake <= '0;
    end else begin
      op_valid <= accept;
      op_bubble <= grant;
      wake <= {4{accept}} | load_wake;
    end
  end

  // OPERAND STAGE DATA
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (accept | hold | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    op_fold <= stream_fold;
    op_data <= stream_data;
  end

  // CHECKS

  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  bubble_slot_is_empty: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) (grant != '0) |-> !stream_ready);

endmodule
