// Column broadcast register in the spine centre.
module quad_broadcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         op_valid,
  input  logic [7:0]   op_fold,
  input  logic [255:0] op_data,
  input  logic [3:0]   op_bubble,

  output logic         col_valid,
  output logic [7:0]   col_fold,
  output logic [255:0] col_data,
  output logic [3:0]   col_bubble      // one bit for each tile
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= 1'b0;
      col_bubble <= '0;
    end else begin
      col_valid <= op_valid;
      col_bubble <= op_bubble;
    end
  end

  // DATA
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (op_valid | hold | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    col_fold <= op_fold;
    col_data <= op_data;
  end

endmodule
