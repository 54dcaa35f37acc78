// Sparse dot-product tile: weight SRAMs, loader and the fold pipeline.
module dpe_tile #(
  parameter int LANES = 16
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic [1:0]    tile_id,
  input  logic          wake,

  // Broadcast column
  input  logic          col_valid,
  input  logic [7:0]    col_fold,
  input  logic [255:0]  col_data,
  input  logic          col_bubble,
  output logic          col_ready,

  // Load beats
  input  logic          ld_valid,
  input  logic          ld_first,
  input  logic          ld_last,
  input  logic [63:0]   ld_data,
  output logic          ld_ready,
  output logic          ld_pending,
  output logic          ld_busy,

  // Segment sums
  output logic          sum_valid,
  output logic [3:0]    sum_mask,
  output logic [111:0]  sum_value,
  output logic [8:0]    sum_exponent,
  output logic [31:0]   sum_column,
  output logic          sum_format,
  output logic [7:0]    sum_special,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int VALUE_SRAMS = LANES / 4;

  logic gated_clk;
  logic rst;
  logic clearing;
  logic [7:0] clear_address;
  logic busy;
  logic hold;
  logic ring_request;

  // Stage valid bits, v[n] for stage Tn
  logic [9:1] v;

  // CLOCK GATE AND RESET

  tile_clock_control u_clock_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .wake          (wake),
    .busy          (busy),
    .loading       (ld_busy),
    .ring_request  (ring_request),
    .hold          (hold),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .clearing      (clearing),
    .clear_address (clear_address)
  );

  // REGISTER RING

  tile_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node           (3'({1'b0, tile_id} + 3'd1)),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst            (rst),
    .clearing       (clearing),
    .hold           (hold),
    .ring_request   (ring_request)
  );

  // LOADER

  logic                staged;
  logic [7:0]          staged_fold;
  logic [LANES*16-1:0] staged_weights;
  logic [115:0]        staged_metadata;
  logic                written;

  tile_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk             (gated_clk),
    .rst             (rst),
    .tile_id         (tile_id),
    .ld_valid        (ld_valid),
    .ld_first        (ld_first),
    .ld_last         (ld_last),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready),
    .ld_pending      (ld_pending),
    .ld_busy         (ld_busy),
    .staged          (staged),
    .staged_fold     (staged_fold),
    .staged_weights  (staged_weights),
    .staged_metadata (staged_metadata),
    .written         (written)
  );

  // FETCH AND SRAMS

  logic                value_enable;
  logic                value_write;
  logic [7:0]          value_address;
  logic [LANES*16-1:0] value_write_data;
  logic [LANES*16-1:0] value_read_data;
  logic                metadata_enable;
  logic                metadata_write;
  logic [7:0]          metadata_address;
  logic [127:0]        metadata_write_data;
  logic [127:0]        metadata_read_data;
  logic                bubble;

  logic [255:0]        column3;
  logic [LANES*16-1:0] weights3;
  logic [LANES*4-1:0]  rows3;
  logic [LANES-1:0]    seg_end3;
  logic [31:0]         indices3;
  logic [2:0]          seg_count3;
  logic                format3;

  tile_fetch #(
    .LANES (LANES)
  ) u_fetch (
    .clk                 (gated_clk),
    .rst                 (rst),
    .clearing            (clearing),
    .clear_address       (clear_address),
    .col_valid           (col_valid),
    .col_fold            (col_fold),
    .col_data            (col_data),
    .col_bubble          (col_bubble),
    .col_ready           (col_ready),
    .staged              (staged),
    .staged_fold         (staged_fold),
    .staged_weights      (staged_weights),
    .staged_metadata     (staged_metadata),
    .written             (written),
    .column_valid        (v[1]),
    .bubble              (bubble),
    .read_valid          (v[2]),
    .value_enable        (value_enable),
    .value_write         (value_write),
    .value_address       (value_address),
    .value_write_data    (value_write_data),
    .value_read_data     (value_read_data),
    .metadata_enable     (metadata_enable),
    .metadata_write      (metadata_write),
    .metadata_address    (metadata_address),
    .metadata_write_data (metadata_write_data),
    .metadata_read_data  (metadata_read_data),
    .column              (column3),
    .weights             (weights3),
    .rows                (rows3),
    .seg_end             (seg_end3),
    .indices             (indices3),
    .seg_count           (seg_count3),
    .format              (format3)
  );

  for (genvar k = 0; k < VALUE_SRAMS; k++) begin : g_value_sram
    sram_256x64 u_value_sram (
      .clk        (gated_clk),
      .enable     (value_enable),
      .write      (value_write),
      .address    (value_address),
      .write_data (value_write_data[64*k +: 64]),
      .read_data  (value_read_data[64*k +: 64])
    );
  end

  sram_256x128 u_metadata_sram (
    .clk        (gated_clk),
    .enable     (metadata_enable),
    .write      (metadata_write),
    .address    (metadata_address),
    .write_data (metadata_write_data),
    .read_data  (metadata_read_data)
  );

  // VALID CHAIN

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      v[9:2] <= '0;
    end else begin
      v[9:2] <= v[8:1];
    end
  end

  assign busy = |v | bubble;
  assign sum_valid = v[9];

  // FOLD FIELDS ALONG THE PIPELINE

  logic [LANES-1:0] seg_end4;
  logic [LANES-1:0] seg_end5;
  logic [LANES-1:0] seg_end6;
  logic [9:4]       format;
  logic [3:0]       mask [9:4];
  logic [31:0]      indices [9:4];

  always_ff @(posedge gated_clk) begin
    if (v[3]) begin
      seg_end4 <= seg_end3;
      format[4] <= format3;
      mask[4] <= {seg_count3 >= 3'd4, seg_count3 >= 3'd3, seg_count3 >= 3'd2, seg_count3 >= 3'd1};
      indices[4] <= indices3;
    end
    if (v[4]) begin
      seg_end5 <= seg_end4;
    end
    if (v[5]) begin
      seg_end6 <= seg_end5;
    end
    for (int n = 5; n <= 9; n++) begin
      if (v[n-1]) begin
        format[n] <= format[n-1];
        mask[n] <= mask[n-1];
        indices[n] <= indices[n-1];
      end
    end
  end

  assign sum_mask = mask[9];
  assign sum_column = indices[9];
  assign sum_format = format[9];

  // CROSSBAR (T4)

  logic [LANES-1:0]   x_sign;
  logic [LANES-1:0]   w_sign;
  logic [LANES*8-1:0] x_mag;
  logic [LANES*8-1:0] w_mag;
  logic [LANES*8-1:0] x_exp;
  logic [LANES*8-1:0] w_exp;
  logic [LANES-1:0]   x_inf;
  logic [LANES-1:0]   w_inf;
  logic [LANES-1:0]   x_nan;
  logic [LANES-1:0]   w_nan;

  tile_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk     (gated_clk),
    .enable  (v[3]),
    .column  (column3),
    .weights (weights3),
    .rows    (rows3),
    .format  (format3),
    .x_sign  (x_sign),
    .w_sign  (w_sign),
    .x_mag   (x_mag),
    .w_mag   (w_mag),
    .x_exp   (x_exp),
    .w_exp   (w_exp),
    .x_inf   (x_inf),
    .w_inf   (w_inf),
    .x_nan   (x_nan),
    .w_nan   (w_nan)
  );

  // MULTIPLIERS (T5, T6)

  logic [LANES*9-1:0]  exp_sum;
  logic [LANES-1:0]    live;
  logic [LANES-1:0]    p_sign;
  logic [LANES*16-1:0] p_mag;
  logic [LANES*9-1:0]  p_exp;
  logic [LANES-1:0]    p_live;
  logic [LANES-1:0]    p_inf;
  logic [LANES-1:0]    p_nan;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tile_multiplier u_multiplier (
      .clk     (gated_clk),
      .enable1 (v[4]),
      .enable2 (v[5]),
      .x_sign  (x_sign[i]),
      .w_sign  (w_sign[i]),
      .x_mag   (x_mag[8*i +: 8]),
      .w_mag   (w_mag[8*i +: 8]),
      .x_exp   (x_exp[8*i +: 8]),
      .w_exp   (w_exp[8*i +: 8]),
      .x_inf   (x_inf[i]),
      .w_inf   (w_inf[i]),
      .x_nan   (x_nan[i]),
      .w_nan   (w_nan[i]),
      .exp_sum (exp_sum[9*i +: 9]),
      .live    (live[i]),
      .p_sign  (p_sign[i]),
      .p_mag   (p_mag[16*i +: 16]),
      .p_exp   (p_exp[9*i +: 9]),
      .p_live  (p_live[i]),
      .p_inf   (p_inf[i]),
      .p_nan   (p_nan[i])
    );
  end

  // ADDER TREE (T6 TO T9)

  tile_adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk          (gated_clk),
    .enable6      (v[5]),
    .enable7      (v[6]),
    .enable8      (v[7]),
    .enable9      (v[8]),
    .format5      (format[5]),
    .seg_end5     (seg_end5),
    .exp_sum      (exp_sum),
    .live         (live),
    .format6      (format[6]),
    .seg_end6     (seg_end6),
    .p_sign       (p_sign),
    .p_mag        (p_mag),
    .p_exp        (p_exp),
    .p_live       (p_live),
    .p_inf        (p_inf),
    .p_nan        (p_nan),
    .sum_value    (sum_value),
    .sum_exponent (sum_exponent),
    .sum_special  (sum_special)
  );

  // SCAN

  // The chains are stitched after placement
  assign scan_out = '0;

endmodule
