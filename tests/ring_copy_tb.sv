`timescale 1ns/1ps

package ring_copy_pkg;

  int  faults = 0;
  int  renewals = 0;        // copy changes other than by the clear
  int  overtaken = 0;       // renewals with a write that a core reset had already cleared
  int  window_hits = 0;     // source changes in the period before an edge with the acknowledge seen
  int  offset = -1;         // sweep offset in progress
  real offset_cycles = 0.0;
  int  faulty_offsets = 0;
  int  last_faulty = -1;

  function automatic void fault(string what);
    faults++;
    if (offset != last_faulty) begin
      faulty_offsets++;
      last_faulty = offset;
    end
    $display("FAULT %s, offset %0.2f clk cycles", what, offset_cycles);
  endfunction

endpackage

// RING-SIDE COPY CHECKER
// Bound into every tile_ring_node. The state sampled at one ring_clk edge is
// judged at the next, where the copy's new value can be read without a race
// against the nonblocking update.
//
// A copy that takes the value its source holds at the edge must find that
// source unchanged for the whole ring period before the edge. A copy that
// takes another value must take the write that a core reset cleared from the
// source before the ring side saw the reset. Such a copy is stale for one or
// two ring cycles and is then cleared, which the interface allows.
module ring_copy_checker (
  input logic       ring_clk,
  input logic [2:0] node,
  input logic       rst,
  input logic       core_reset_seen,
  input logic       acknowledge_seen,
  input logic [7:0] control,
  input logic [7:0] scratch,
  input logic [7:0] control_copy,
  input logic [7:0] scratch_copy
);

  string      names[2] = '{"CONTROL", "SCRATCH"};
  realtime    changed[2] = '{0.0, 0.0};
  logic [7:0] held[2];
  logic [7:0] cleared[2];          // value that a core reset cleared, until the ring side sees the reset
  logic [7:0] source_then[2];
  logic [7:0] cleared_then[2];
  logic [7:0] copy_then[2];
  realtime    stable_then[2];
  realtime    period_then = 0.0;
  realtime    edge_then = -1.0;
  logic       clear_then;
  bit         primed = 0;

  function automatic void note_change(int i, logic [7:0] value);
    cleared[i] = rst === 1'b1 ? held[i] : 8'hxx;
    held[i] = value;
    changed[i] = $realtime;
  endfunction

  always @(control) note_change(0, control);
  always @(scratch) note_change(1, scratch);

  always @(posedge ring_clk) begin
    logic [7:0] source_now[2];
    logic [7:0] copy_now[2];

    source_now = '{control, scratch};
    copy_now = '{control_copy, scratch_copy};

    // Copy changes taken at the previous edge
    if (primed && clear_then === 1'b0) begin
      for (int i = 0; i < 2; i++) begin
        if (!$isunknown(copy_then[i]) && copy_now[i] !== copy_then[i]) begin
          ring_copy_pkg::renewals++;
          if (copy_now[i] === source_then[i]) begin
            if (stable_then[i] < period_then) begin
              ring_copy_pkg::fault($sformatf("node %0d %s copy took 0x%02h at %0.3f ns, source stable for %0.3f ns of the %0.3f ns period",
                                             node, names[i], copy_now[i], edge_then, stable_then[i], period_then));
            end
          end else if (copy_now[i] === cleared_then[i]) begin
            ring_copy_pkg::overtaken++;
          end else begin
            ring_copy_pkg::fault($sformatf("node %0d %s copy took 0x%02h at %0.3f ns, source 0x%02h for %0.3f ns",
                                           node, names[i], copy_now[i], edge_then, source_then[i], stable_then[i]));
          end
        end
      end
    end

    // Exposure of the copy to a changing source
    if (edge_then >= 0.0 && acknowledge_seen === 1'b1) begin
      for (int i = 0; i < 2; i++) begin
        if (changed[i] > edge_then) ring_copy_pkg::window_hits++;
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (core_reset_seen === 1'b1) cleared[i] = 8'hxx;
      source_then[i] = source_now[i];
      cleared_then[i] = cleared[i];
      copy_then[i] = copy_now[i];
      stable_then[i] = $realtime - changed[i];
    end
    period_then = edge_then >= 0.0 ? $realtime - edge_then : 0.0;
    clear_then = core_reset_seen;
    primed = edge_then >= 0.0 && !$isunknown(core_reset_seen);
    edge_then = $realtime;
  end

endmodule

bind tile_ring_node ring_copy_checker u_copy_checker (
  .ring_clk         (ring_clk),
  .node             (node),
  .rst              (rst),
  .core_reset_seen  (core_reset_seen),
  .acknowledge_seen (acknowledge_seen),
  .control          (control),
  .scratch          (scratch),
  .control_copy     (control_copy),
  .scratch_copy     (scratch_copy)
);

module ring_copy_tb;

  localparam real RING_NS = 10.0;
  localparam real RING_START_NS = 3.3;     // first ring_clk edge, off the clk grid
  localparam int  RESET_RING_CYCLES = 16;
  localparam int  RESET_LEAST = 2;         // clk cycles that rst_n must be held low
  localparam int  REACH_RING_CYCLES = 4;   // ring cycles after rst_n falls by which STATUS bit 3 is set
  localparam int  CLEAR_POLLS = 60;        // STATUS reads allowed for the core's clear
  localparam int  RETURN_LIMIT = 20;       // ring cycles for a frame to come back
  localparam bit [3:0] CONTROL = 4'h1;
  localparam bit [3:0] SCRATCH = 4'h2;
  localparam bit [3:0] STATUS = 4'h3;

  // CLOCKS
  // The high phase takes the whole picoseconds below half the period and the
  // low phase the rest, which keeps the period exact at 1 ps resolution.
  real  clk_ns = 0.833;
  real  clk_high_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    clk_high_ns = $floor(clk_ns * 500.0 + 0.001) / 1000.0;
    forever begin
      #(clk_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS) ring_clk = 1'b1;
    forever #(RING_NS / 2) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  wire          stream_ready;
  wire          load_ready;
  wire          load_busy;
  wire          result_valid;
  wire  [15:0]  result_mask;
  wire  [639:0] result_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [39:0]  scan_out;

  dpe_quad dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .stream_data    (256'd0),
    .stream_fold    (8'd0),
    .stream_valid   (1'b0),
    .stream_ready   (stream_ready),
    .load_data      (64'd0),
    .load_first     (1'b0),
    .load_last      (1'b0),
    .load_valid     (1'b0),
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
    .scan_en        (1'b0),
    .scan_in        (40'd0),
    .scan_out       (scan_out)
  );

  // RING ACCESS
  // Beats are driven at the falling edge of ring_clk. Node n sees a beat
  // hops[n] ring edges after the pins do (ring order 0, 1, 2, 4, 3).
  int hops[5] = '{0, 1, 2, 4, 3};
  int errors = 0;

  task automatic error(string what);
    errors++;
    $display("ERROR %s at %0.3f ns", what, $realtime);
  endtask

  // Returns at the ring_clk edge at which the pins take the data beat.
  task automatic ring_frame(bit [2:0] node, bit write, bit [3:0] register, bit [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {node, write, register};
    @(negedge ring_clk);
    ring_in_data = data;
    @(posedge ring_clk);
    fork
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    join_none
  endtask

  // Read frames leaving ring_out, parsed as the nodes parse them
  bit         out_in_frame = 0;
  bit [7:0]   out_header;
  bit [15:0]  returned[$];

  always @(negedge ring_clk) begin
    if (ring_out_valid !== 1'b1) begin
      out_in_frame = 0;
    end else if (!out_in_frame) begin
      out_header = ring_out_data;
      out_in_frame = 1;
    end else begin
      if (!out_header[4]) returned.push_back({out_header, ring_out_data});
      out_in_frame = 0;
    end
  end

  task automatic ring_read(bit [2:0] node, bit [3:0] register, output bit [7:0] value);
    bit [7:0] header;
    bit       found;

    header = {node, 1'b0, register};
    returned.delete();
    ring_frame(node, 1'b0, register, 8'h00);
    found = 0;
    for (int cycle = 0; cycle < RETURN_LIMIT && !found; cycle++) begin
      @(negedge ring_clk);
      #1;
      if (returned.size() > 0) begin
        if (returned[0][15:8] !== header) begin
          error($sformatf("read of node %0d register %0d came back as header 0x%02h", node, register, returned[0][15:8]));
        end
        value = returned[0][7:0];
        found = 1;
      end
    end
    if (!found) begin
      error($sformatf("read of node %0d register %0d did not come back", node, register));
      value = 8'hxx;
    end
  endtask

  // Polls STATUS of a node until bit 3 (core in reset) has been seen set and
  // then clear, with the crossing idle. A set drop bit means that a write was
  // not taken, which would leave the offset untested.
  task automatic wait_clear(bit [2:0] node, bit expect_set);
    bit [7:0] status;
    bit       seen_set;
    bit       done;

    seen_set = !expect_set;
    done = 0;
    for (int poll = 0; poll < CLEAR_POLLS && !done; poll++) begin
      ring_read(node, STATUS, status);
      if (status[1:0] != 2'b00) begin
        error($sformatf("node %0d STATUS 0x%02h shows a dropped write", node, status));
      end
      if (status[3]) begin
        seen_set = 1;
      end else if (seen_set && !status[2]) begin
        done = 1;
      end
    end
    if (!done) begin
      error($sformatf("node %0d did not leave the core reset (STATUS 0x%02h)", node, status));
    end
  endtask

  // SWEEP
  // One write, then rst_n falls the given number of clk edges after the node
  // takes the data beat, plus a fraction of a clk cycle.
  int writes = 0;
  int offsets = 0;

  task automatic write_then_reset(bit [2:0] node, bit [3:0] register, bit [7:0] value, int edges, real fraction);
    bit [7:0] read_back;

    ring_frame(node, 1'b1, register, value);
    writes++;
    repeat (hops[node]) @(posedge ring_clk);
    repeat (edges) @(posedge clk);
    #(clk_ns * (0.25 + fraction));
    rst_n = 1'b0;
    repeat (RESET_LEAST) @(posedge clk);
    #(clk_ns / 4);
    rst_n = 1'b1;

    wait_clear(node, 1);
    if (node != 3'd0) wait_clear(3'd0, 0);
    ring_read(node, register, read_back);
    if (read_back !== 8'h00) begin
      error($sformatf("node %0d register %0d reads 0x%02h after the core reset, not 0x00", node, register, read_back));
    end
  endtask

  int last_edge = 60;
  int steps = 1;

  // A write, its reset and the clear take well under 2 us of simulated time.
  initial begin
    void'($value$plusargs("last_edge=%d", last_edge));
    void'($value$plusargs("steps=%d", steps));
    #(2000.0 * 2 * (last_edge + 1) * steps + 5000.0);
    $display("RING COPY FAIL");
    $fatal(1, "the sweep did not end in time");
  end

  initial begin
    bit [7:0] id;

    // Both resets, then the first clear
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(clk_ns / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring_read(3'd0, 4'h0, id);
    if (id !== 8'hA0) error($sformatf("node 0 ID reads 0x%02h", id));
    wait_clear(3'd0, 0);

    for (int edges = 0; edges <= last_edge; edges++) begin
      for (int step = 0; step < steps; step++) begin
        ring_copy_pkg::offset = offsets;
        ring_copy_pkg::offset_cycles = edges + real'(step) / steps;
        offsets++;
        write_then_reset(3'd0, CONTROL, 8'h03, edges, real'(step) / steps);
        write_then_reset(3'd2, SCRATCH, 8'h5A, edges, real'(step) / steps);
      end
    end

    repeat (4) @(posedge ring_clk);
    $display("FIGURE ring copy: %0d writes, %0d offsets, %0d faults", writes, offsets, ring_copy_pkg::faults);
    $display("FIGURE ring copy: %0d offsets with a fault", ring_copy_pkg::faulty_offsets);
    $display("FIGURE ring copy: %0d copy renewals, %0d of them with a write that a core reset had cleared",
             ring_copy_pkg::renewals, ring_copy_pkg::overtaken);
    $display("FIGURE ring copy: %0d source changes while the acknowledge was seen", ring_copy_pkg::window_hits);
    if (ring_copy_pkg::renewals == 0) error("no copy was renewed");
    if (ring_copy_pkg::window_hits == 0) error("no core reset met a seen acknowledge");
    if (ring_copy_pkg::faults == 0 && errors == 0) begin
      $display("RING COPY PASS");
      $finish;
    end
    $display("RING COPY FAIL");
    $fatal(1, "%0d copy faults, %0d errors", ring_copy_pkg::faults, errors);
  end

endmodule
