`timescale 1ns/1ps

module reset_x_tb;

  localparam real RING_NS = 10.0;
  localparam int  RESET_RING_CYCLES = 16;  // both resets held low, with every other input unknown
  localparam int  ACT_CLK = 8;             // clk edges after rst_n falls by which the reset has reached every node
  localparam int  ACT_RING = 8;            // ring_clk edges after ring_rst_n falls, likewise
  localparam int  AFTER_CLK = 700;         // clk cycles watched after the release, past the metadata clear
  localparam int  REPORT_LIMIT = 10;

  // CLOCKS
  // clk runs at +period_ns. The simulator rounds every delay to 1 ps, so the
  // high phase takes the whole picoseconds below half the period and the low
  // phase the rest (416 and 417 ps at 0.833 ns), which keeps the period exact.
  real  clk_ns;
  real  clk_high_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
      $fatal(1, "give +period_ns");
    end
    clk_high_ns = $floor(clk_ns * 500.0 + 0.001) / 1000.0;
    forever begin
      #(clk_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  always #(RING_NS / 2) ring_clk = ~ring_clk;

  // DESIGN
  // scan_en is a mode pin, low in the functional mode, and not a data input.
  logic         rst_n = 1'b0;
  logic [255:0] stream_data = 'x;
  logic [7:0]   stream_fold = 'x;
  logic         stream_valid = 1'bx;
  wire          stream_ready;
  logic [63:0]  load_data = 'x;
  logic         load_first = 1'bx;
  logic         load_last = 1'bx;
  logic         load_valid = 1'bx;
  wire          load_ready;
  wire          load_busy;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'bx;
  logic [7:0]   ring_in_data = 'x;
  wire          result_valid;
  wire  [15:0]  result_mask;
  wire  [639:0] result_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = 'x;
  wire  [39:0]  scan_out;

  dpe_quad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stream_data    (stream_data),
    .stream_fold    (stream_fold),
    .stream_valid   (stream_valid),
    .stream_ready   (stream_ready),
    .load_data      (load_data),
    .load_first     (load_first),
    .load_last      (load_last),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_busy      (load_busy),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .result_valid   (result_valid),
    .result_mask    (result_mask),
    .result_data    (result_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // EDGE COUNTS
  int clk_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // CHECKS
  // Outputs are sampled midway between rising edges. result_data must read
  // zero while result_valid is low, so it counts as a control output.
  int faulty_samples = 0;
  int ready_cycle = -1;
  int released_at = -1;

  task automatic report_fault(string what);
    faulty_samples++;
    if (faulty_samples <= REPORT_LIMIT) begin
      $display("FAULT %s at %0.3f ns", what, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (clk_edges >= ACT_CLK) begin
      if ($isunknown(stream_ready)) report_fault("stream_ready is unknown");
      if ($isunknown(load_ready)) report_fault("load_ready is unknown");
      if ($isunknown(load_busy)) report_fault("load_busy is unknown");
      if ($isunknown(result_valid)) report_fault("result_valid is unknown");
      if ($isunknown(result_mask)) report_fault("result_mask is unknown");
      if ($isunknown(result_data)) report_fault("result_data is unknown");
      if (result_valid === 1'b0 && !$isunknown(result_data) && result_data !== '0) report_fault("result_data is not zero while result_valid is low");
      if (released_at >= 0 && ready_cycle < 0 && stream_ready === 1'b1 && load_ready === 1'b1) begin
        ready_cycle = clk_edges - released_at;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACT_RING) begin
      if ($isunknown(ring_out_valid)) report_fault("ring_out_valid is unknown");
    end
  end

  // SEQUENCE
  // Both resets are held with the clocks running, then released a quarter
  // period after a clk edge. The valids go low with the release, and the data
  // inputs stay unknown, as a sender may leave them while valid is low.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    #(clk_ns / 4);
    stream_valid = 1'b0;
    load_valid = 1'b0;
    load_first = 1'b0;
    load_last = 1'b0;
    ring_in_valid = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released_at = clk_edges;
    repeat (AFTER_CLK) @(posedge clk);
    @(negedge clk);

    $display("FIGURE reset_faulty_samples %0d", faulty_samples);
    $display("FIGURE reset_ready_cycles %0d", ready_cycle);
    if (ready_cycle < 0) begin
      $error("stream_ready and load_ready did not rise within %0d cycles of the release", AFTER_CLK);
    end
    if (faulty_samples > 0) begin
      $error("%0d samples of control outputs were unknown, or result_data not zero, after reset", faulty_samples);
      $display("RESET X FAIL");
    end else if (ready_cycle >= 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
