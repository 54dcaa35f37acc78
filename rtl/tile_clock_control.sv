// Root clock gate of the tile and the ungated registers that steer it.
module tile_clock_control (
  input  logic       clk,             // ungated branch
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       wake,
  input  logic       busy,
  input  logic       loading,
  input  logic       ring_request,
  input  logic       hold,
  output logic       gated_clk,
  output logic       rst,
  output logic       clearing,
  output logic [7:0] clear_address
);

  logic wake_held;
  logic gate_en;

  // RESET CAPTURE

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  // METADATA CLEAR

  // The clear runs for 256 cycles after the reset ends. While the reset is
  // held it keeps writing word 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // GATE ENABLE

  always_ff @(posedge clk) begin
    wake_held <= wake;
    gate_en <= wake | wake_held | busy | loading | ring_request | hold | rst | clearing;
  end

  clock_gate u_root_gate (
    .clk       (clk),
    .enable    (gate_en),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

endmodule
