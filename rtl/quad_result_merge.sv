// Result port registers in the north bar.
module quad_result_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         valid_in,
  input  logic [511:0] value,           // slot s in [32s+31:32s]
  input  logic [127:0] column,          // slot s in [8s+7:8s]
  input  logic [15:0]  mask,

  output logic         result_valid,
  output logic [15:0]  result_mask,
  output logic [639:0] result_data
);

  // Slots that carry a sum this cycle; all others load zero
  logic [15:0] live;

  assign live = mask & {16{valid_in & ~rst}};

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_mask <= '0;
    end else begin
      result_valid <= valid_in;
      result_mask <= live;
    end
  end

  // The gate also opens in the cycle after a result, so that the port
  // returns to zero.
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid_in | result_valid | hold | rst),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  for (genvar s = 0; s < 16; s++) begin : g_slot
    always_ff @(posedge data_clk) begin
      result_data[40*s +: 40] <= live[s] ? {column[8*s +: 8], value[32*s +: 32]} : 40'd0;
    end
  end

endmodule
