// Column input, SRAM port sharing and the fold register.
module tile_fetch #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clearing,
  input  logic [7:0]          clear_address,

  // Broadcast column
  input  logic                col_valid,
  input  logic [7:0]          col_fold,
  input  logic [255:0]        col_data,
  input  logic                col_bubble,
  output logic                col_ready,

  // Staged fold from the loader
  input  logic                staged,
  input  logic [7:0]          staged_fold,
  input  logic [LANES*16-1:0] staged_weights,
  input  logic [115:0]        staged_metadata,
  output logic                written,

  // Stage valid bits
  output logic                column_valid,   // T1
  output logic                bubble,         // T1
  input  logic                read_valid,     // T2

  // SRAM ports
  output logic                value_enable,
  output logic                value_write,
  output logic [7:0]          value_address,
  output logic [LANES*16-1:0] value_write_data,
  input  logic [LANES*16-1:0] value_read_data,
  output logic                metadata_enable,
  output logic                metadata_write,
  output logic [7:0]          metadata_address,
  output logic [127:0]        metadata_write_data,
  input  logic [127:0]        metadata_read_data,

  // Fold register (T3)
  output logic [255:0]        column,
  output logic [LANES*16-1:0] weights,
  output logic [LANES*4-1:0]  rows,
  output logic [LANES-1:0]    seg_end,
  output logic [31:0]         indices,
  output logic [2:0]          seg_count,
  output logic                format
);

  // T1 INPUT REGISTERS

  logic [7:0]   fold1;
  logic [255:0] column1;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      bubble <= 1'b0;
    end else begin
      column_valid <= col_valid;
      bubble <= col_bubble;
    end
  end

  always_ff @(posedge clk) begin
    if (col_valid) begin
      fold1 <= col_fold;
      column1 <= col_data;
    end
  end

  always_ff @(posedge clk) begin
    col_ready <= ~rst & ~clearing;
  end

  // SRAM ACCESS (T2)

  // A column owns the read port. The staged fold goes in only in a slot that
  // the spine marked as this tile's bubble, and the clear owns the metadata
  // SRAM until it is done.
  assign written = bubble & staged;

  assign value_enable = column_valid | written;
  assign value_write = written;
  assign value_address = written ? staged_fold : fold1;
  assign value_write_data = staged_weights;

  assign metadata_enable = column_valid | written | clearing;
  assign metadata_write = written | clearing;
  assign metadata_address = clearing ? clear_address : value_address;
  assign metadata_write_data = clearing ? '0 : {12'd0, staged_metadata};

  // COLUMN DELAY (T2)

  logic [255:0] column2;

  always_ff @(posedge clk) begin
    if (column_valid) begin
      column2 <= column1;
    end
  end

  // FOLD REGISTER (T3)

  always_ff @(posedge clk) begin
    if (read_valid) begin
      column <= column2;
      weights <= value_read_data;
      rows <= metadata_read_data[LANES*4-1:0];
      seg_end <= metadata_read_data[64 +: LANES];
      indices <= metadata_read_data[111:80];
      seg_count <= metadata_read_data[114:112];
      format <= metadata_read_data[115];
    end
  end

  // CHECKS

  logic checks_armed;

  // The gated clock of an idle tile passes one edge of the shortest reset
  check_arm #(
    .EDGES (1)
  ) u_check_arm (
    .clk   (clk),
    .rst   (rst),
    .armed (checks_armed)
  );

  bubble_has_fold: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) bubble |-> staged);
  bubble_is_empty: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) !(bubble && column_valid));
  column_after_clear: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) column_valid |-> !clearing);

endmodule
