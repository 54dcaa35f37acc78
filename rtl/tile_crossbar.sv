// Element select for every lane and operand decode for both formats.
module tile_crossbar #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                enable,
  input  logic [255:0]        column,
  input  logic [LANES*16-1:0] weights,
  input  logic [LANES*4-1:0]  rows,
  input  logic                format,
  output logic [LANES-1:0]    x_sign,
  output logic [LANES-1:0]    w_sign,
  output logic [LANES*8-1:0]  x_mag,
  output logic [LANES*8-1:0]  w_mag,
  output logic [LANES*8-1:0]  x_exp,
  output logic [LANES*8-1:0]  w_exp,
  output logic [LANES-1:0]    x_inf,
  output logic [LANES-1:0]    w_inf,
  output logic [LANES-1:0]    x_nan,
  output logic [LANES-1:0]    w_nan
);

  // OPERAND DECODE

  // INT8 takes the magnitude of the low byte (-128 gives 128). A BF16 zero or
  // subnormal gives 0, and infinity and NaN keep {1, f}, so a zero magnitude
  // always means a zero operand.
  function automatic logic [7:0] magnitude_of(logic [15:0] value, logic bf16);
    if (bf16) begin
      return (value[14:7] == 8'd0) ? 8'd0 : {1'b1, value[6:0]};
    end
    return value[7] ? 8'd0 - value[7:0] : value[7:0];
  endfunction

  function automatic logic [7:0] exponent_of(logic [15:0] value, logic bf16);
    return bf16 ? value[14:7] : 8'd0;
  endfunction

  function automatic logic infinite(logic [15:0] value, logic bf16);
    return bf16 & (value[14:7] == 8'hFF) & (value[6:0] == 7'd0);
  endfunction

  function automatic logic not_a_number(logic [15:0] value, logic bf16);
    return bf16 & (value[14:7] == 8'hFF) & (value[6:0] != 7'd0);
  endfunction

  // ELEMENT SELECT

  logic [LANES*16-1:0] elements;

  for (genvar i = 0; i < LANES; i++) begin : g_select
    assign elements[16*i +: 16] = column[16*rows[4*i +: 4] +: 16];
  end

  // T4 REGISTERS

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int i = 0; i < LANES; i++) begin
        x_sign[i] <= format ? elements[16*i+15] : elements[16*i+7];
        x_mag[8*i +: 8] <= magnitude_of(elements[16*i +: 16], format);
        x_exp[8*i +: 8] <= exponent_of(elements[16*i +: 16], format);
        x_inf[i] <= infinite(elements[16*i +: 16], format);
        x_nan[i] <= not_a_number(elements[16*i +: 16], format);
        w_sign[i] <= format ? weights[16*i+15] : weights[16*i+7];
        w_mag[8*i +: 8] <= magnitude_of(weights[16*i +: 16], format);
        w_exp[8*i +: 8] <= exponent_of(weights[16*i +: 16], format);
        w_inf[i] <= infinite(weights[16*i +: 16], format);
        w_nan[i] <= not_a_number(weights[16*i +: 16], format);
      end
    end
  end

endmodule
