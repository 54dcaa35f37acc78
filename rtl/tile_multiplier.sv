// Sign-magnitude product of one lane, shared by INT8 and BF16.
module tile_multiplier (
  input  logic        clk,
  input  logic        enable1,
  input  logic        enable2,
  input  logic        x_sign,
  input  logic        w_sign,
  input  logic [7:0]  x_mag,
  input  logic [7:0]  w_mag,
  input  logic [7:0]  x_exp,
  input  logic [7:0]  w_exp,
  input  logic        x_inf,
  input  logic        w_inf,
  input  logic        x_nan,
  input  logic        w_nan,
  output logic [8:0]  exp_sum,
  output logic        live,
  output logic        p_sign,
  output logic [15:0] p_mag,
  output logic [8:0]  p_exp,
  output logic        p_live,
  output logic        p_inf,
  output logic        p_nan
);

  // FIRST STAGE (T5)

  // The 8x8 array is cut between its low and high four rows
  logic [11:0] low5;
  logic [11:0] high5;
  logic        sign5;
  logic        inf5;
  logic        nan5;

  logic x_zero;
  logic w_zero;
  logic nan4;

  assign x_zero = x_mag == 8'd0;
  assign w_zero = w_mag == 8'd0;
  assign nan4 = x_nan | w_nan | (x_inf & w_zero) | (w_inf & x_zero);

  always_ff @(posedge clk) begin
    if (enable1) begin
      low5 <= x_mag * w_mag[3:0];
      high5 <= x_mag * w_mag[7:4];
      exp_sum <= {1'b0, x_exp} + {1'b0, w_exp};
      live <= ~x_zero & ~w_zero & ~(x_inf | w_inf | x_nan | w_nan);
      sign5 <= x_sign ^ w_sign;
      inf5 <= (x_inf | w_inf) & ~nan4;
      nan5 <= nan4;
    end
  end

  // SECOND STAGE (T6)

  always_ff @(posedge clk) begin
    if (enable2) begin
      p_mag <= {4'd0, low5} + {high5, 4'd0};
      p_exp <= exp_sum;
      p_sign <= sign5;
      p_live <= live;
      p_inf <= inf5;
      p_nan <= nan5;
    end
  end

endmodule
