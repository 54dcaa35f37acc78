// Load record decoder that packs nonzero weights into folds.
module tile_loader #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          tile_id,

  // Steered load beats
  input  logic                ld_valid,
  input  logic                ld_first,
  input  logic                ld_last,
  input  logic [63:0]         ld_data,
  output logic                ld_ready,
  output logic                ld_pending,
  output logic                ld_busy,

  // Staged fold
  output logic                staged,
  output logic [7:0]          staged_fold,
  output logic [LANES*16-1:0] staged_weights,
  output logic [115:0]        staged_metadata,
  input  logic                written
);

  // Beats that can still reach the input register after ld_ready falls
  localparam int IN_FLIGHT = 5;
  localparam int DEPTH = 8;
  localparam int QUEUE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int FILL_BITS = $clog2(LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);

  // INPUT REGISTER

  logic        held;
  logic        held_first;
  logic        held_last;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= ld_valid;
    end
  end

  // Captured on every edge, so that each pin drives one flop
  always_ff @(posedge clk) begin
    held_first <= ld_first;
    held_last <= ld_last;
    held_data <= ld_data;
  end

  // INPUT QUEUE

  // The queue holds DEPTH beats: a head register, which the decoder reads
  // without a multiplexer in front, and QUEUE entries behind it. A beat goes
  // straight to the head when the queue behind it is empty.
  logic [65:0]             queue [QUEUE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;          // entries behind the head
  logic [COUNT_BITS-1:0]   count_next;
  logic                    head_valid;
  logic                    head_valid_next;
  logic                    take;           // the head beat is consumed
  logic                    advance;        // the head register loads
  logic                    push;
  logic                    pop;

  assign advance = ~head_valid | take;
  assign pop = advance & (count != '0);
  assign push = held & ~(advance & (count == '0));
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign head_valid_next = advance ? ((count != '0) | held) : 1'b1;

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= {held_first, held_last, held_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      count <= count_next;
      head_valid <= head_valid_next;
    end
  end

  // ld_ready stays high only while the head and the queue hold at most one
  // beat. Then the input register, the beats in flight behind a falling
  // ld_ready and the beat that arrives before it falls still fit.
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_ready <= 1'b0;
    end else begin
      ld_ready <= (count_next + COUNT_BITS'(head_valid_next)) <= COUNT_BITS'(DEPTH - IN_FLIGHT - 2);
    end
  end

  // HEAD BEAT

  logic        head_first;
  logic        head_last;
  logic [63:0] head_data;
  logic [7:0]  head_index;
  logic [15:0] head_bitmap;

  logic [65:0] oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        oldest = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (held || count != '0)) begin
      if (count != '0) begin
        {head_first, head_last, head_data} <= oldest;
      end else begin
        {head_first, head_last, head_data} <= {held_first, held_last, held_data};
      end
    end
  end

  assign head_index = head_data[7:0];
  assign head_bitmap = head_data[31:16];

  // RECORD STATE

  logic                 in_record;     // a record for this tile is open
  logic                 expect_values; // the open column has nonzeros to come
  logic                 ending;        // the record's last beat was taken
  logic                 wrote;         // the record has staged a fold
  logic [7:0]           fold;
  logic                 fold_format;
  logic [7:0]           column_index;
  logic [15:0]          column_rows;   // rows of the column's later beats
  logic [2:0]           taken;         // nonzeros in the next value beat
  logic [15:0]          beat_rows;     // rows of the next value beat, four bits each

  // Open fold
  logic [LANES*16-1:0]  fold_weights;
  logic [LANES*4-1:0]   fold_rows;
  logic [LANES-1:0]     fold_ends;
  logic [31:0]          fold_indices;
  logic [2:0]           fold_segments;
  logic [FILL_BITS-1:0] fill;
  logic [FILL_BITS-1:0] room;          // LANES - fill

  // BEAT DECODE

  logic header;
  logic mine;
  logic column_beat;
  logic value_beat;

  assign header = head_first;
  assign mine = head_data[1:0] == tile_id;
  assign column_beat = ~head_first & in_record & ~expect_values;
  // The head register keeps the record's last beat after it was taken, so a
  // fold written at the record's end must not read it again as values.
  assign value_beat = head_valid & ~head_first & in_record & expect_values;

  // The four lowest rows of a bitmap, and the bitmap without them. Bit k of
  // below[r] tells that bitmap[r-1:0] holds more than k ones. It is built as a
  // prefix of saturating thermometer sums, which avoids adder chains.
  function automatic logic [3:0] add_counts(logic [3:0] a, logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic [34:0] first_rows(logic [15:0] bitmap);
    logic [3:0]  below [16];
    logic [3:0]  prefix [16];
    logic [15:0] rows;
    logic [15:0] rest;
    logic [4:0]  more;
    logic        slot;
    logic [3:0]  total;

    below[0] = '0;
    for (int r = 1; r < 16; r++) begin
      below[r] = {3'd0, bitmap[r-1]};
    end
    for (int d = 1; d < 16; d *= 2) begin
      prefix = below;
      for (int r = d; r < 16; r++) begin
        below[r] = add_counts(prefix[r], prefix[r-d]);
      end
    end

    // Row r is the (j+1)th one when exactly j ones lie below it
    rows = '0;
    for (int r = 0; r < 16; r++) begin
      more = {below[r], 1'b1};
      for (int j = 0; j < 4; j++) begin
        slot = bitmap[r] & more[j] & ~more[j+1];
        rows[4*j +: 4] |= {4{slot}} & 4'(r);
      end
    end
    for (int r = 0; r < 16; r++) begin
      rest[r] = bitmap[r] & below[r][3];
    end
    total = add_counts(below[15], {3'd0, bitmap[15]});
    return {rest, 3'(total[0]) + 3'(total[1]) + 3'(total[2]) + 3'(total[3]), rows};
  endfunction

  logic [34:0] head_rows;
  logic [34:0] later_rows;

  assign head_rows = first_rows(head_bitmap);
  assign later_rows = first_rows(column_rows);

  // PLACEMENT OF A VALUE BEAT

  logic                 column_done;   // the beat holds the column's last nonzero
  logic [FILL_BITS:0]   reach;         // fill after the beat, counted past the fold
  logic                 wraps;         // part of the beat goes to the next fold
  logic                 split;         // the fold closes inside the column
  logic                 end_here;      // a segment ends in the open fold
  logic [LANE_BITS-1:0] end_lane;
  logic [FILL_BITS-1:0] carried;       // lanes filled in the next fold

  assign column_done = column_rows == '0;
  assign reach = (FILL_BITS+1)'(fill) + (FILL_BITS+1)'(taken);
  assign wraps = FILL_BITS'(taken) > room;
  assign split = value_beat & (wraps | ((FILL_BITS'(taken) == room) & ~column_done));
  assign end_here = value_beat & (split | column_done);
  assign end_lane = wraps ? LANE_BITS'(LANES - 1) : LANE_BITS'(reach - 1'b1);
  assign carried = wraps ? FILL_BITS'(taken) - room : '0;

  // Lane i takes element (i - fill) of the beat, counted around the fold
  logic [LANES-1:0]    lane_hit;
  logic [LANES-1:0]    lane_wrapped;
  logic [LANES*16-1:0] lane_weight;
  logic [LANES*4-1:0]  lane_row;

  always_comb begin
    logic [FILL_BITS:0] offset;
    for (int i = 0; i < LANES; i++) begin
      if (FILL_BITS'(i) >= fill) begin
        offset = (FILL_BITS+1)'(i) - (FILL_BITS+1)'(fill);
      end else begin
        offset = (FILL_BITS+1)'(i + LANES) - (FILL_BITS+1)'(fill);
      end
      lane_hit[i] = value_beat && offset < (FILL_BITS+1)'(taken);
      lane_wrapped[i] = FILL_BITS'(i) < fill;
      lane_weight[16*i +: 16] = head_data[16*offset[1:0] +: 16];
      lane_row[4*i +: 4] = beat_rows[4*offset[1:0] +: 4];
    end
  end

  // Open fold with the beat's lanes and segment end added
  logic [LANES*16-1:0] merged_weights;
  logic [LANES*4-1:0]  merged_rows;
  logic [LANES-1:0]    merged_ends;
  logic [31:0]         merged_indices;
  logic [2:0]          merged_segments;

  always_comb begin
    merged_weights = fold_weights;
    merged_rows = fold_rows;
    merged_ends = fold_ends;
    merged_indices = fold_indices;
    merged_segments = fold_segments;
    for (int i = 0; i < LANES; i++) begin
      if (lane_hit[i] && !lane_wrapped[i]) begin
        merged_weights[16*i +: 16] = lane_weight[16*i +: 16];
        merged_rows[4*i +: 4] = lane_row[4*i +: 4];
      end
    end
    if (end_here) begin
      merged_ends[end_lane] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (fold_segments[1:0] == 2'(k)) begin
          merged_indices[8*k +: 8] = column_index;
        end
      end
      merged_segments = fold_segments + 3'd1;
    end
  end

  // Next fold after a split, holding the lanes that wrapped
  logic [LANES*16-1:0] next_weights;
  logic [LANES*4-1:0]  next_rows;
  logic [LANES-1:0]    next_ends;
  logic                next_ended;

  assign next_ended = wraps & column_done;

  always_comb begin
    next_weights = '0;
    next_rows = '0;
    next_ends = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_hit[i] && lane_wrapped[i]) begin
        next_weights[16*i +: 16] = lane_weight[16*i +: 16];
        next_rows[4*i +: 4] = lane_row[4*i +: 4];
      end
    end
    if (next_ended) begin
      next_ends[LANE_BITS'(carried - 1'b1)] = 1'b1;
    end
  end

  // STAGING

  logic close_at_column;
  logic stage_request;
  logic stall;
  logic finish;                        // the record's end is handled
  logic stage;

  assign close_at_column = column_beat & (head_bitmap != '0)
                         & ((fold_segments == 3'd4) | (fill == FILL_BITS'(LANES)));

  always_comb begin
    if (ending) begin
      stage_request = (fill != '0) | ~wrote;
    end else begin
      stage_request = close_at_column | split;
    end
  end

  // The loader waits while a fold sits in staging, but only where it has to
  // close one.
  assign stall = stage_request & staged;
  assign take = head_valid & ~ending & ~stall;
  assign finish = ending & ~stall;
  assign stage = stage_request & (take | finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
    end else begin
      staged <= stage | (staged & ~written);
    end
  end

  always_ff @(posedge clk) begin
    if (stage) begin
      staged_fold <= fold;
      staged_weights <= merged_weights;
      staged_metadata <= {fold_format, merged_segments, merged_indices, 16'(merged_ends), 64'(merged_rows)};
    end
  end

  // RECORD STATE UPDATE

  logic in_record_next;
  logic ending_next;

  always_comb begin
    in_record_next = in_record;
    ending_next = ending;
    if (finish) begin
      in_record_next = 1'b0;
      ending_next = 1'b0;
    end else if (take) begin
      if (header) begin
        in_record_next = mine;
        ending_next = mine & head_last;
      end else if (in_record && head_last) begin
        ending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_record <= 1'b0;
      ending <= 1'b0;
      expect_values <= 1'b0;
    end else begin
      in_record <= in_record_next;
      ending <= ending_next;
      if (finish || (take && header)) begin
        expect_values <= 1'b0;
      end else if (take && column_beat) begin
        expect_values <= head_bitmap != '0;
      end else if (take && value_beat) begin
        expect_values <= ~column_done;
      end
    end
  end

  // Fold number, format and the record's first write
  always_ff @(posedge clk) begin
    if (take && header) begin
      fold <= head_data[15:8];
      fold_format <= head_data[16];
      wrote <= 1'b0;
    end else if (stage) begin
      fold <= fold + 8'd1;
      wrote <= 1'b1;
    end
  end

  // Open column
  always_ff @(posedge clk) begin
    if (take && column_beat) begin
      column_index <= head_index;
      {column_rows, taken, beat_rows} <= head_rows;
    end else if (take && value_beat) begin
      {column_rows, taken, beat_rows} <= later_rows;
    end
  end

  // Open fold: cleared when a record starts or ends and when a fold closes
  always_ff @(posedge clk) begin
    if (finish || (take && header) || (take && close_at_column)) begin
      fold_weights <= '0;
      fold_rows <= '0;
      fold_ends <= '0;
      fold_indices <= '0;
      fold_segments <= '0;
      fill <= '0;
      room <= FILL_BITS'(LANES);
    end else if (take && split) begin
      fold_weights <= next_weights;
      fold_rows <= next_rows;
      fold_ends <= next_ends;
      fold_indices <= {24'd0, next_ended ? column_index : 8'd0};
      fold_segments <= {2'd0, next_ended};
      fill <= carried;
      room <= FILL_BITS'(LANES) - carried;
    end else if (take && value_beat) begin
      fold_weights <= merged_weights;
      fold_rows <= merged_rows;
      fold_ends <= merged_ends;
      fold_indices <= merged_indices;
      fold_segments <= merged_segments;
      fill <= FILL_BITS'(reach);
      room <= room - FILL_BITS'(taken);
    end
  end

  // OUTPUTS

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_pending <= 1'b0;
      ld_busy <= 1'b0;
    end else begin
      ld_pending <= stage;
      ld_busy <= ld_valid | head_valid_next | in_record_next | stage | (staged & ~written);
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

  queue_has_room: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) push |-> count < COUNT_BITS'(QUEUE) || pop);
  staging_is_free: assert property (@(posedge clk) disable iff (!checks_armed || rst !== 1'b0) stage |-> !staged);

endmodule
