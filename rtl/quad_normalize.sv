// FP32 normalization of the sixteen segment sums, in two stages.
module quad_normalize (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hold,            // CONTROL bit 0 of the quad node
  input  logic         toward_zero,     // CONTROL bit 1 of the quad node
  input  logic         valid_in,        // capture stage
  input  logic [447:0] sum_value,       // slot s in [28s+27:28s]
  input  logic [35:0]  sum_exponent,    // tile t in [9t+8:9t]
  input  logic [3:0]   sum_format,
  input  logic [31:0]  sum_special,     // slot s in [2s+1:2s]
  input  logic [127:0] sum_column,
  input  logic [15:0]  sum_mask,
  output logic         valid_out,       // second stage
  output logic [511:0] value,           // slot s in [32s+31:32s]
  output logic [127:0] column,
  output logic [15:0]  mask
);

  // STAGE VALID BITS
  logic valid_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_first <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_first <= valid_in;
      valid_out <= valid_first;
    end
  end

  // Valid gates, held open in reset and by the hold bit
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (valid_in | hold | rst),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (valid_first | hold | rst),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // FIRST STAGE: LEADING ONE AND SHIFT
  logic [3:0]   first_format;
  logic [127:0] first_column;
  logic [15:0]  first_mask;
  logic [10:0]  first_base [4];    // emax - 121, two's complement
  logic [3:0]   first_truncate;    // round toward zero on a BF16 fold

  always_ff @(posedge first_clk) begin
    first_format <= sum_format;
    first_column <= sum_column;
    first_mask <= sum_mask;
  end

  for (genvar t = 0; t < 4; t++) begin : g_base
    always_ff @(posedge first_clk) begin
      first_base[t] <= {2'b00, sum_exponent[9*t +: 9]} - 11'd121;
      first_truncate[t] <= toward_zero & sum_format[t];
    end
  end

  logic [27:0] first_field [16];    // normalized magnitude, or the INT8 sum as is
  logic        first_sign [16];
  logic        first_zero [16];
  logic [1:0]  first_special [16];
  logic [4:0]  first_zeros [16];
  logic        first_carried [16];

  for (genvar s = 0; s < 16; s++) begin : g_first
    localparam int T = s / 4;

    logic [27:0] sum;
    logic        sign;
    logic [27:0] ones;
    logic [27:0] probe;
    logic [27:0] seen [6];    // seen[k][i]: a bit of sum[i:i-2^k+1] is set
    logic [27:0] magnitude;
    logic [31:0] padded;
    logic        found [1:63];  // binary tree over padded, leaf 32 is bit 31
    logic [4:0]  count [1:63];  // leading zeros inside a node's span
    logic [4:0]  zeros;
    logic [28:0] wide;

    assign sum = sum_value[28*s +: 28];
    assign sign = sum[27];

    // The leading zeros are counted on the one's complement, beside the
    // negation. The magnitude can reach one place above the counted leading
    // one, only for a power of two, which then shifts to bit 28 with nothing
    // below it.
    assign ones = sum ^ {28{sign}};
    assign probe = ones | {27'd0, sign};

    // Negation: a bit flips when any bit below it is set, found by a prefix OR
    assign seen[0] = sum;

    for (genvar k = 0; k < 5; k++) begin : g_seen
      assign seen[k+1] = seen[k] | (seen[k] << (2**k));
    end

    assign magnitude = sum ^ ({28{sign}} & {seen[5][26:0], 1'b0});

    // Leading zeros by a tree of five levels
    assign padded = {probe, 4'd0};

    for (genvar n = 32; n < 64; n++) begin : g_leaf
      assign found[n] = padded[63-n];
      assign count[n] = 5'd0;
    end

    for (genvar n = 1; n < 32; n++) begin : g_node
      localparam int HALF = 16 >> ($clog2(n + 1) - 1);

      assign found[n] = found[2*n] | found[2*n+1];
      assign count[n] = found[2*n] ? count[2*n] : (5'(HALF) | count[2*n+1]);
    end

    assign zeros = count[1];

    assign wide = {1'b0, magnitude} << zeros;

    // Toward zero clears the guard bit below the 24 kept bits as the field
    // is registered, so the second stage finds no increment. The mode is
    // taken here, with the column, because the second stage has no time
    // left for the wire from the ring node.
    always_ff @(posedge first_clk) begin
      first_field[s] <= sum_format[T] ? {wide[28] | wide[27], wide[26:4], wide[3] & ~toward_zero, wide[2:0]} : sum;
      first_sign[s] <= sign;
      first_zero[s] <= (sum == 28'd0);
      first_special[s] <= sum_special[2*s +: 2];
      first_zeros[s] <= zeros;
      first_carried[s] <= wide[28];
    end
  end

  // SECOND STAGE: ROUND, EXPONENT, PACK
  always_ff @(posedge second_clk) begin
    column <= first_column;
    mask <= first_mask;
  end

  for (genvar s = 0; s < 16; s++) begin : g_second
    localparam int T = s / 4;

    logic [27:0] field;
    logic [23:0] kept;
    logic        round_up;
    logic [23:0] full [6];    // full[k][i]: kept[i:i-2^k+1] all ones
    logic [24:0] rounded;
    logic        lift;
    logic [10:0] exponent_low;
    logic [10:0] exponent_high;
    logic [10:0] exponent;
    logic        flush;
    logic        overflow;
    logic [10:0] exponent_truncated;
    logic        saturate;
    logic [31:0] number;
    logic [31:0] result;

    assign field = first_field[s];
    assign kept = field[27:4];

    // Nearest even on the 24 bits below the leading one, the increment
    // carried by a prefix AND
    assign round_up = field[3] & (field[4] | (field[2:0] != 3'd0));
    assign full[0] = kept;

    for (genvar k = 0; k < 5; k++) begin : g_full
      assign full[k+1] = full[k] & ((full[k] << (2**k)) | ((24'd1 << (2**k)) - 24'd1));
    end

    assign rounded = {round_up & full[5][23], kept ^ ({24{round_up}} & {full[5][22:0], 1'b1})};

    // The biased exponent is emax - 121 - zeros, plus one for a carry. Both
    // values are formed beside the rounding. A carry out of the rounding, or
    // the first stage's carried flag, takes the higher one and leaves the
    // fraction at zero. The two never come together.
    assign lift = first_carried[s] | rounded[24];
    assign exponent_low = first_base[T] - {6'd0, first_zeros[s]};
    assign exponent_high = exponent_low + 11'd1;
    assign exponent = lift ? exponent_high : exponent_low;
    assign flush = exponent[10] | (exponent == 11'd0);
    assign overflow = ~exponent[10] & (exponent[9:0] >= 10'd255);

    always_comb begin
      if (flush)
        number = {first_sign[s], 31'd0};
      else if (overflow)
        number = {first_sign[s], 8'hFF, 23'd0};
      else
        number = {first_sign[s], exponent[7:0], rounded[22:0]};
    end

    always_comb begin
      if (!first_format[T])
        result = {{4{field[27]}}, field};
      else if (first_special[s] == 2'b01)
        result = 32'h7F80_0000;
      else if (first_special[s] == 2'b10)
        result = 32'hFF80_0000;
      else if (first_special[s] == 2'b11)
        result = 32'h7FC0_0000;
      else if (first_zero[s])
        result = 32'd0;
      else
        result = number;
    end

    // Toward zero never carries out of the rounding, so its overflow is
    // judged on the exponent without that carry. An overflowing BF16 sum
    // then gives the largest finite number with its sign, made from the
    // infinity by clearing the exponent's lowest bit and setting the
    // fraction.
    assign exponent_truncated = first_carried[s] ? exponent_high : exponent_low;
    assign saturate = first_truncate[T] & ~first_zero[s] & (first_special[s] == 2'b00)
                    & ~exponent_truncated[10] & (exponent_truncated[9:0] >= 10'd255);

    always_ff @(posedge second_clk) begin
      value[32*s +: 32] <= saturate ? {result[31:24], 1'b0, 23'h7F_FFFF} : result;
    end
  end

endmodule
