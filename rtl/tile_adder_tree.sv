// Fold exponent, alignment and segmented reduction of the lane products.
module tile_adder_tree #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                enable6,
  input  logic                enable7,
  input  logic                enable8,
  input  logic                enable9,
  input  logic                format5,     // not read: INT8 exponent sums are zero
  input  logic [LANES-1:0]    seg_end5,
  input  logic [LANES*9-1:0]  exp_sum,
  input  logic [LANES-1:0]    live,
  input  logic                format6,
  input  logic [LANES-1:0]    seg_end6,
  input  logic [LANES-1:0]    p_sign,
  input  logic [LANES*16-1:0] p_mag,
  input  logic [LANES*9-1:0]  p_exp,
  input  logic [LANES-1:0]    p_live,
  input  logic [LANES-1:0]    p_inf,
  input  logic [LANES-1:0]    p_nan,
  output logic [4*28-1:0]     sum_value,
  output logic [8:0]          sum_exponent,
  output logic [7:0]          sum_special
);

  localparam int SEGMENTS = 4;
  localparam int WIDTH = 28;
  localparam int TERM = 23;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // Every lane adds its term plus 2**23, because the sign bit of a term is
  // stored inverted and the +1 of a negation enters as a separate carry. The
  // correction row takes that offset back.
  localparam logic [WIDTH-1:0] CORRECTION = -(WIDTH'(LANES) << TERM);

  // Rows of the carry-save tree: one per lane and the correction
  localparam int ROWS = LANES + 1;

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int depth_of();
    int level;
    level = 0;
    while (rows_at(level) > 2) level++;
    return level;
  endfunction

  function automatic int carries_before(int level);
    int used;
    used = 0;
    for (int l = 0; l < level; l++) used += rows_at(l) / 3;
    return used;
  endfunction

  localparam int DEPTH = depth_of();

  function automatic logic [COUNT_BITS-1:0] ends_below(logic [LANES-1:0] ends, int lane);
    logic [COUNT_BITS-1:0] count;
    count = '0;
    for (int j = 0; j < lane; j++) count += COUNT_BITS'(ends[j]);
    return count;
  endfunction

  // FOLD EXPONENT (T6)

  // A lane after the last end bit belongs to no segment
  logic [LANES-1:0] inside5;
  logic [LANES-1:0] candidate5;
  logic [LANES-1:0] greater5 [LANES];   // greater5[j][k], k > j: exponent k above exponent j
  logic [LANES-1:0] beaten5 [LANES];    // beaten5[j][k]: lane k outranks lane j
  logic [LANES-1:0] top5;
  logic [8:0]       emax5;
  logic [8:0]       emax6;

  for (genvar i = 0; i < LANES; i++) begin : g_inside5
    assign inside5[i] = |seg_end5[LANES-1:i];
  end

  assign candidate5 = live & inside5;

  // All pairs at once, ties to the lower lane. Each pair has one comparator,
  // read inverted from the other side. Every term is masked with AND, so a
  // lane outside the segments cannot reach Emax even when its data are x.
  for (genvar j = 0; j < LANES; j++) begin : g_rank
    for (genvar k = 0; k < LANES; k++) begin : g_rival
      if (k > j) begin : g_after
        assign greater5[j][k] = exp_sum[9*k +: 9] > exp_sum[9*j +: 9];
        assign beaten5[j][k] = candidate5[k] & greater5[j][k];
      end else if (k < j) begin : g_before
        assign greater5[j][k] = 1'b0;
        assign beaten5[j][k] = candidate5[k] & ~greater5[k][j];
      end else begin : g_self
        assign greater5[j][k] = 1'b0;
        assign beaten5[j][k] = 1'b0;
      end
    end
    assign top5[j] = candidate5[j] & ~|beaten5[j];
  end

  always_comb begin
    emax5 = '0;
    for (int j = 0; j < LANES; j++) begin
      emax5 |= exp_sum[9*j +: 9] & {9{top5[j]}};
    end
  end

  always_ff @(posedge clk) begin
    if (enable6) begin
      emax6 <= emax5;
    end
  end

  // ALIGNMENT (T7)

  logic [LANES-1:0]    inside6;
  logic [LANES-1:0]    member6 [SEGMENTS];
  logic [LANES*23-1:0] magnitude6;
  logic [7:0]          special6;

  logic [LANES*23-1:0] term7;      // aligned magnitude, inverted when negative
  logic [LANES-1:0]    sign7;
  logic [LANES-1:0]    member7 [SEGMENTS];
  logic [7:0]          special7;
  logic [8:0]          emax7;

  // Segment membership
  for (genvar i = 0; i < LANES; i++) begin : g_inside6
    assign inside6[i] = |seg_end6[LANES-1:i];
  end

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_member6
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign member6[k][i] = inside6[i] & (ends_below(seg_end6, i) == COUNT_BITS'(k));
    end
  end

  // Special codes: a NaN lane or both infinite signs give NaN
  for (genvar k = 0; k < SEGMENTS; k++) begin : g_special6
    logic nan;
    logic plus;
    logic minus;

    assign nan = |(member6[k] & p_nan);
    assign plus = |(member6[k] & p_inf & ~p_sign);
    assign minus = |(member6[k] & p_inf & p_sign);
    assign special6[2*k +: 2] = {nan | minus, nan | plus};
  end

  // Shift to Emax. Shifts of 23 to 31 empty the word by themselves, so only
  // the upper bits of the distance are tested.
  for (genvar i = 0; i < LANES; i++) begin : g_align6
    logic [8:0]  distance;
    logic [22:0] aligned;
    logic        keep;

    assign distance = emax6 - p_exp[9*i +: 9];
    assign aligned = {p_mag[16*i +: 16], 7'd0} >> distance[4:0];
    assign keep = p_live[i] & (distance[8:5] == 4'd0);
    assign magnitude6[23*i +: 23] = format6 ? aligned & {23{keep}} : {7'd0, p_mag[16*i +: 16]};
  end

  always_ff @(posedge clk) begin
    if (enable7) begin
      for (int i = 0; i < LANES; i++) begin
        term7[23*i +: 23] <= magnitude6[23*i +: 23] ^ {23{p_sign[i]}};
      end
      sign7 <= p_sign;
      member7 <= member6;
      special7 <= special6;
      emax7 <= emax6;
    end
  end

  // CARRY-SAVE REDUCTION (T8)

  logic [WIDTH-1:0] reduced_sum7 [SEGMENTS];
  logic [WIDTH-1:0] reduced_carry7 [SEGMENTS];
  logic [SEGMENTS-1:0] carry7;

  logic [WIDTH-1:0] partial_sum8 [SEGMENTS];
  logic [WIDTH-1:0] partial_carry8 [SEGMENTS];
  logic [SEGMENTS-1:0] carry8;
  logic [7:0]       special8;
  logic [8:0]       emax8;

  for (genvar k = 0; k < SEGMENTS; k++) begin : g_segment
    logic [WIDTH-1:0] lane_rows [ROWS];
    logic [LANES-1:0] carries;

    // Masked rows
    for (genvar i = 0; i < LANES; i++) begin : g_row
      logic in_segment;

      assign in_segment = member7[k][i];
      assign lane_rows[i] = {4'd0, ~(sign7[i] & in_segment), term7[23*i +: 23] & {23{in_segment}}};
      assign carries[i] = sign7[i] & in_segment;
    end
    assign lane_rows[LANES] = CORRECTION;

    // 3:2 counters, level by level. The free low bit of each carry row takes
    // one of the negation carries, and the last one is left for the final add.
    for (genvar level = 0; level < DEPTH; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int ADDERS = COUNT / 3;
      localparam int FIRST = carries_before(level);

      logic [WIDTH-1:0] source [COUNT];
      logic [WIDTH-1:0] result [COUNT-ADDERS];

      if (level == 0) begin : g_first
        assign source = lane_rows;
      end else begin : g_next
        assign source = g_level[level-1].result;
      end

      for (genvar a = 0; a < ADDERS; a++) begin : g_counter
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = source[3*a];
        assign y = source[3*a+1];
        assign z = source[3*a+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign result[2*a] = x ^ y ^ z;
        assign result[2*a+1] = {majority, carries[FIRST+a]};
      end

      for (genvar r = 3 * ADDERS; r < COUNT; r++) begin : g_pass
        assign result[r-ADDERS] = source[r];
      end
    end

    assign reduced_sum7[k] = g_level[DEPTH-1].result[0];
    assign reduced_carry7[k] = g_level[DEPTH-1].result[1];
    assign carry7[k] = carries[LANES-1];
  end

  always_ff @(posedge clk) begin
    if (enable8) begin
      partial_sum8 <= reduced_sum7;
      partial_carry8 <= reduced_carry7;
      carry8 <= carry7;
      special8 <= special7;
      emax8 <= emax7;
    end
  end

  // SEGMENT SUMS (T9)

  always_ff @(posedge clk) begin
    if (enable9) begin
      for (int k = 0; k < SEGMENTS; k++) begin
        sum_value[28*k +: 28] <= partial_sum8[k] + partial_carry8[k] + WIDTH'(carry8[k]);
      end
      sum_special <= special8;
      sum_exponent <= emax8;
    end
  end

endmodule
