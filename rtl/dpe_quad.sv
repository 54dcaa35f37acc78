// Quad of four dot-product tiles around the spine.
module dpe_quad (
  input  logic         clk,
  input  logic         rst_n,

  // Stream port
  input  logic [255:0] stream_data,
  input  logic [7:0]   stream_fold,
  input  logic         stream_valid,
  output logic         stream_ready,

  // Load port
  input  logic [63:0]  load_data,
  input  logic         load_first,
  input  logic         load_last,
  input  logic         load_valid,
  output logic         load_ready,
  output logic         load_busy,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,

  // Result port
  output logic         result_valid,
  output logic [15:0]  result_mask,
  output logic [639:0] result_data,

  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS
  logic tile_rst_n;
  logic tile_ring_rst_n;
  logic rst_ahead;
  logic rst_south;
  logic rst_centre;
  logic rst_north;
  logic ring_rst_north;

  quad_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .tile_rst_n      (tile_rst_n),
    .tile_ring_rst_n (tile_ring_rst_n),
    .rst_ahead       (rst_ahead),
    .rst_south       (rst_south),
    .rst_centre      (rst_centre),
    .rst_north       (rst_north),
    .ring_rst_north  (ring_rst_north)
  );

  // TILE SIGNALS, BY TILE NUMBER (SW, SE, NW, NE)
  logic [3:0]   col_bubble;
  logic         col_valid;
  logic [7:0]   col_fold;
  logic [255:0] col_data;
  logic [3:0]   col_ready;
  logic [3:0]   ld_valid;
  logic         ld_first;
  logic         ld_last;
  logic [63:0]  ld_data;
  logic [3:0]   ld_ready;
  logic [3:0]   ld_pending;
  logic [3:0]   ld_busy;
  logic [3:0]   sum_valid;
  logic [15:0]  sum_mask;
  logic [447:0] sum_value;
  logic [35:0]  sum_exponent;
  logic [127:0] sum_column;
  logic [3:0]   sum_format;
  logic [31:0]  sum_special;
  logic         hop_valid [5];
  logic [7:0]   hop_data [5];
  logic         hold;
  logic         toward_zero;

  // OPERAND BUFFER AND BROADCAST
  logic         op_valid;
  logic [7:0]   op_fold;
  logic [255:0] op_data;
  logic [3:0]   op_bubble;
  logic [3:0]   wake;
  logic [3:0]   load_wake;
  logic         tiles_ready;

  quad_stream_buffer u_stream_buffer (
    .clk          (clk),
    .rst          (rst_south),
    .rst_ahead    (rst_ahead),
    .scan_en      (scan_en),
    .hold         (hold),
    .stream_data  (stream_data),
    .stream_fold  (stream_fold),
    .stream_valid (stream_valid),
    .stream_ready (stream_ready),
    .tiles_ready  (tiles_ready),
    .ld_pending   (ld_pending),
    .load_wake    (load_wake),
    .op_valid     (op_valid),
    .op_fold      (op_fold),
    .op_data      (op_data),
    .op_bubble    (op_bubble),
    .wake         (wake)
  );

  quad_broadcast u_broadcast (
    .clk        (clk),
    .rst        (rst_centre),
    .scan_en    (scan_en),
    .hold       (hold),
    .op_valid   (op_valid),
    .op_fold    (op_fold),
    .op_data    (op_data),
    .op_bubble  (op_bubble),
    .col_valid  (col_valid),
    .col_fold   (col_fold),
    .col_data   (col_data),
    .col_bubble (col_bubble)
  );

  // LOAD STEERING
  quad_load_steer u_load_steer (
    .clk            (clk),
    .rst_south      (rst_south),
    .rst_centre     (rst_centre),
    .rst_ahead      (rst_ahead),
    .scan_en        (scan_en),
    .hold           (hold),
    .load_data      (load_data),
    .load_first     (load_first),
    .load_last      (load_last),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_busy      (load_busy),
    .tile_ld_ready  (ld_ready),
    .tile_col_ready (col_ready),
    .tile_ld_busy   (ld_busy),
    .ld_valid       (ld_valid),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .load_wake      (load_wake),
    .tiles_ready    (tiles_ready)
  );

  // TILES
  // The ring runs quad node, SW, SE, NE, NW and exit, hop n entering the
  // n-th tile of that order.
  dpe_tile u_tile_sw (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n),
    .ring_rst_n     (tile_ring_rst_n),
    .tile_id        (2'd0),
    .wake           (wake[0]),
    .col_valid      (col_valid),
    .col_fold       (col_fold),
    .col_data       (col_data),
    .col_bubble     (col_bubble[0]),
    .col_ready      (col_ready[0]),
    .ld_valid       (ld_valid[0]),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[0]),
    .ld_pending     (ld_pending[0]),
    .ld_busy        (ld_busy[0]),
    .sum_valid      (sum_valid[0]),
    .sum_mask       (sum_mask[3:0]),
    .sum_value      (sum_value[111:0]),
    .sum_exponent   (sum_exponent[8:0]),
    .sum_column     (sum_column[31:0]),
    .sum_format     (sum_format[0]),
    .sum_special    (sum_special[7:0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_data   (hop_data[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_data  (hop_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  dpe_tile u_tile_se (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n),
    .ring_rst_n     (tile_ring_rst_n),
    .tile_id        (2'd1),
    .wake           (wake[1]),
    .col_valid      (col_valid),
    .col_fold       (col_fold),
    .col_data       (col_data),
    .col_bubble     (col_bubble[1]),
    .col_ready      (col_ready[1]),
    .ld_valid       (ld_valid[1]),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[1]),
    .ld_pending     (ld_pending[1]),
    .ld_busy        (ld_busy[1]),
    .sum_valid      (sum_valid[1]),
    .sum_mask       (sum_mask[7:4]),
    .sum_value      (sum_value[223:112]),
    .sum_exponent   (sum_exponent[17:9]),
    .sum_column     (sum_column[63:32]),
    .sum_format     (sum_format[1]),
    .sum_special    (sum_special[15:8]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_data   (hop_data[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_data  (hop_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  dpe_tile u_tile_nw (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n),
    .ring_rst_n     (tile_ring_rst_n),
    .tile_id        (2'd2),
    .wake           (wake[2]),
    .col_valid      (col_valid),
    .col_fold       (col_fold),
    .col_data       (col_data),
    .col_bubble     (col_bubble[2]),
    .col_ready      (col_ready[2]),
    .ld_valid       (ld_valid[2]),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[2]),
    .ld_pending     (ld_pending[2]),
    .ld_busy        (ld_busy[2]),
    .sum_valid      (sum_valid[2]),
    .sum_mask       (sum_mask[11:8]),
    .sum_value      (sum_value[335:224]),
    .sum_exponent   (sum_exponent[26:18]),
    .sum_column     (sum_column[95:64]),
    .sum_format     (sum_format[2]),
    .sum_special    (sum_special[23:16]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_data   (hop_data[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_data  (hop_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  dpe_tile u_tile_ne (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (tile_rst_n),
    .ring_rst_n     (tile_ring_rst_n),
    .tile_id        (2'd3),
    .wake           (wake[3]),
    .col_valid      (col_valid),
    .col_fold       (col_fold),
    .col_data       (col_data),
    .col_bubble     (col_bubble[3]),
    .col_ready      (col_ready[3]),
    .ld_valid       (ld_valid[3]),
    .ld_first       (ld_first),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready[3]),
    .ld_pending     (ld_pending[3]),
    .ld_busy        (ld_busy[3]),
    .sum_valid      (sum_valid[3]),
    .sum_mask       (sum_mask[15:12]),
    .sum_value      (sum_value[447:336]),
    .sum_exponent   (sum_exponent[35:27]),
    .sum_column     (sum_column[127:96]),
    .sum_format     (sum_format[3]),
    .sum_special    (sum_special[31:24]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_data   (hop_data[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_data  (hop_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  // The spine's own chains are stitched after placement
  assign scan_out[7:0] = '0;

  // SUM CAPTURE
  logic         captured_valid;
  logic [15:0]  captured_mask;
  logic [447:0] captured_value;
  logic [35:0]  captured_exponent;
  logic [127:0] captured_column;
  logic [3:0]   captured_format;
  logic [31:0]  captured_special;
  logic         capture_clk;

  // The tiles' sum_valid agree (checked below), so SW's stands for all four
  always_ff @(posedge clk) begin
    if (rst_centre) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= sum_valid[0];
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (sum_valid[0] | hold | rst_centre),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_mask <= sum_mask;
    captured_value <= sum_value;
    captured_exponent <= sum_exponent;
    captured_column <= sum_column;
    captured_format <= sum_format;
    captured_special <= sum_special;
  end

  // NORMALIZATION AND RESULT PORT
  logic         normal_valid;
  logic [511:0] normal_value;
  logic [127:0] normal_column;
  logic [15:0]  normal_mask;

  quad_normalize u_normalize (
    .clk          (clk),
    .rst          (rst_centre),
    .scan_en      (scan_en),
    .hold         (hold),
    .toward_zero  (toward_zero),
    .valid_in     (captured_valid),
    .sum_value    (captured_value),
    .sum_exponent (captured_exponent),
    .sum_format   (captured_format),
    .sum_special  (captured_special),
    .sum_column   (captured_column),
    .sum_mask     (captured_mask),
    .valid_out    (normal_valid),
    .value        (normal_value),
    .column       (normal_column),
    .mask         (normal_mask)
  );

  quad_result_merge u_result_merge (
    .clk          (clk),
    .rst          (rst_north),
    .scan_en      (scan_en),
    .hold         (hold),
    .valid_in     (normal_valid),
    .value        (normal_value),
    .column       (normal_column),
    .mask         (normal_mask),
    .result_valid (result_valid),
    .result_mask  (result_mask),
    .result_data  (result_data)
  );

  // REGISTER RING
  quad_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (tile_ring_rst_n),
    .ring_rst_north (ring_rst_north),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .node_out_valid (hop_valid[0]),
    .node_out_data  (hop_data[0]),
    .last_out_valid (hop_valid[4]),
    .last_out_data  (hop_data[4]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst_south),
    .tiles_ready    (tiles_ready),
    .hold           (hold),
    .toward_zero    (toward_zero)
  );

  // CHECKS

  logic checks_armed;

  check_arm u_check_arm (
    .clk   (clk),
    .rst   (rst_centre),
    .armed (checks_armed)
  );

  sums_agree: assert property (@(posedge clk) disable iff (!checks_armed || rst_centre !== 1'b0) (sum_valid == {4{sum_valid[0]}}));

endmodule
