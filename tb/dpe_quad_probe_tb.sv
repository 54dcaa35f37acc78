`timescale 1ns/1ps

// PROBES
// Probes are bound into the kit's clock gate cell, the SRAM models and the
// assertion arming logic, whose names stay the same in the RTL and in the
// flattened netlist that the mutant check simulates. Each probe finds its
// tile from its instance path and copies what it sees into this package.
package dpe_probe_pkg;

  localparam int TILES = 4;
  localparam int ARM_SLOTS = 16;

  logic         root_enable [TILES];
  logic [63:0]  value_image [TILES][4][256];
  logic [127:0] metadata_image [TILES][256];
  int           gates_found = 0;
  int           srams_found = 0;
  int           arms_found = 0;
  logic         armed [ARM_SLOTS];
  string        arm_where [ARM_SLOTS];
  int           copy_request = 0;      // the probes copy SRAMs and arming on each change

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic int tile_of(string where);
    string names [TILES] = '{"u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne"};
    for (int t = 0; t < TILES; t++)
      if (find(where, names[t]) >= 0)
        return t;
    return -1;
  endfunction

  // value SRAM k for k = 0 to 3, the metadata SRAM as 4
  function automatic int sram_of(string where);
    int i;
    if (find(where, "u_metadata_sram") >= 0)
      return 4;
    i = find(where, "g_value_sram");
    if (i < 0)
      return -1;
    for (int j = i + 12; j < where.len(); j++)
      if (where[j] >= "0" && where[j] <= "3")
        return where[j] - "0";
    return -1;
  endfunction

endpackage

module dpe_gate_probe (
  input logic clock,
  input logic gate_enable
);

  int tile = -1;

  initial begin
    string where;
    where = $sformatf("%m");
    if (dpe_probe_pkg::find(where, "u_root_gate") >= 0)
      tile = dpe_probe_pkg::tile_of(where);
    if (tile >= 0)
      dpe_probe_pkg::gates_found++;
  end

  // The enable at the falling edge is the one that the cell's latch holds at
  // the next rising edge.
  always @(negedge clock)
    if (tile >= 0)
      dpe_probe_pkg::root_enable[tile] = gate_enable;

endmodule

module dpe_value_probe (
  input logic [63:0] memory [256]
);

  int tile = -1;
  int sram = -1;

  initial begin
    string where;
    where = $sformatf("%m");
    tile = dpe_probe_pkg::tile_of(where);
    sram = dpe_probe_pkg::sram_of(where);
    if (tile >= 0 && sram >= 0 && sram < 4)
      dpe_probe_pkg::srams_found++;
  end

  always @(dpe_probe_pkg::copy_request)
    if (tile >= 0 && sram >= 0 && sram < 4)
      for (int a = 0; a < 256; a++)
        dpe_probe_pkg::value_image[tile][sram][a] = memory[a];

endmodule

module dpe_metadata_probe (
  input logic [127:0] memory [256]
);

  int tile = -1;

  initial begin
    string where;
    where = $sformatf("%m");
    tile = dpe_probe_pkg::tile_of(where);
    if (tile >= 0 && dpe_probe_pkg::sram_of(where) == 4)
      dpe_probe_pkg::srams_found++;
  end

  always @(dpe_probe_pkg::copy_request)
    if (tile >= 0)
      for (int a = 0; a < 256; a++)
        dpe_probe_pkg::metadata_image[tile][a] = memory[a];

endmodule

module dpe_arm_probe (
  input logic checks_armed
);

  int slot = -1;

  initial begin
    if (dpe_probe_pkg::arms_found < dpe_probe_pkg::ARM_SLOTS) begin
      slot = dpe_probe_pkg::arms_found;
      dpe_probe_pkg::arm_where[slot] = $sformatf("%m");
    end
    dpe_probe_pkg::arms_found++;
  end

  always @(dpe_probe_pkg::copy_request)
    if (slot >= 0)
      dpe_probe_pkg::armed[slot] = checks_armed;

endmodule

bind ICGx2_ASAP7_75t_R dpe_gate_probe u_gate_probe (.clock(CLK), .gate_enable(ENA));
bind fakeram_256x64 dpe_value_probe u_sram_probe (.memory(memory));
bind fakeram_256x128 dpe_metadata_probe u_sram_probe (.memory(memory));
bind check_arm dpe_arm_probe u_arm_probe (.checks_armed(armed));

module dpe_quad_probe_tb;
  import dpe_model_pkg::*;

  localparam int  ARM_SITES = 11;          // check_arm instances in the RTL
  localparam int  GATE_OPEN = 2;           // edges from the wake edge to the first gated edge (T1)
  localparam int  COLUMN_EDGES = 10;       // a column needs its tiles' clocks through edge 10 (T9)
  localparam int  GATE_LINGER = 2;         // the gate enable is a register, so the gate closes two edges after the last work
  localparam real RING_WRITE_NS = 100.0;   // a core-side write keeps its tile's clock for at most ten ring cycles
  localparam int  REPORTS = 4;
  localparam int  CLEAR_END = 261;         // last cycle of the clear before the ports are ready
  localparam int  POWER_UP_ARMING = 8;     // least power-up reset, in cycles, that arms the tiles' assertions

  dpe_quad_tb bench ();

  bit probes_found = 1'b0;

  task automatic find_probes();
    $display("NOTE probes: %0d root clock gates, %0d SRAMs, %0d assertion arming sites",
             dpe_probe_pkg::gates_found, dpe_probe_pkg::srams_found, dpe_probe_pkg::arms_found);
    if (dpe_probe_pkg::gates_found != TILES)
      bench.fail($sformatf("probe: %0d tile root clock gates found, not %0d", dpe_probe_pkg::gates_found, TILES));
    if (dpe_probe_pkg::srams_found != 5 * TILES)
      bench.fail($sformatf("probe: %0d tile SRAMs found, not %0d", dpe_probe_pkg::srams_found, 5 * TILES));
    if (dpe_probe_pkg::arms_found != ARM_SITES && dpe_probe_pkg::arms_found != 0)
      bench.fail($sformatf("probe: %0d assertion arming sites, expected %0d", dpe_probe_pkg::arms_found, ARM_SITES));
    if (dpe_probe_pkg::arms_found == 0)
      $display("NOTE probes: this netlist carries no assertions, so their arming is not checked");
    probes_found = 1'b1;
  endtask

  // PACKED FOLD IMAGE
  function automatic logic [127:0] metadata_word(fold_t fold);
    return {12'd0, fold.format, fold.count, fold.column, fold.seg_end, fold.row};
  endfunction

  function automatic logic [127:0] value_word(fold_t fold, int k);
    return {64'd0, fold.weight[4*k+3], fold.weight[4*k+2], fold.weight[4*k+1], fold.weight[4*k]};
  endfunction

  int image_checks = 0;
  int image_reports = 0;
  int produced_before [TILES];             // folds closed by beats accepted up to the last edge

  // Folds written since the core reset must hold their packed image in all
  // five SRAMs, zero weights and rows outside the segments included. Folds
  // not written since then must have zero metadata, and their values are
  // stale. The bench has already taken the beat that the next edge accepts,
  // so versions closed by it are left out.
  task automatic check_image(string when);
    image_checks++;
    dpe_probe_pkg::copy_request++;
    #0.001;
    for (int t = 0; t < TILES; t++)
      for (int f = 0; f < FOLDS; f++) begin
        fold_version_t latest;
        logic [127:0] want, seen;
        int j;
        j = bench.weights.versions[t][f].size() - 1;
        while (j > 0 && bench.weights.versions[t][f][j].written > produced_before[t])
          j--;
        latest = bench.weights.versions[t][f][j];
        want = latest.written > 0 ? metadata_word(latest.fold) : '0;
        seen = dpe_probe_pkg::metadata_image[t][f];
        if (seen !== want && image_reports < REPORTS) begin
          image_reports++;
          bench.fail($sformatf("%s: tile %0d fold %0d metadata SRAM holds %h, the packed fold is %h",
                               when, t, f, seen, want));
        end
        if (latest.written > 0)
          for (int k = 0; k < 4; k++) begin
            want = value_word(latest.fold, k);
            seen = {64'd0, dpe_probe_pkg::value_image[t][k][f]};
            if (seen !== want && image_reports < REPORTS) begin
              image_reports++;
              bench.fail($sformatf("%s: tile %0d fold %0d value SRAM %0d holds %h, the packed fold is %h",
                                   when, t, f, k, seen[63:0], want[63:0]));
            end
          end
      end
  endtask

  // RING FRAMES THAT OPEN A TILE
  bit  ring_in_frame = 1'b0;
  bit  [7:0] ring_header = '0;
  real ring_open_until [TILES];
  bit  hold [TILES];

  always @(posedge bench.ring_clk) begin
    if (bench.ring_in_valid === 1'b1) begin
      if (!ring_in_frame) begin
        ring_header = bench.ring_in_data;
        ring_in_frame = 1'b1;
      end else begin
        int node;
        ring_in_frame = 1'b0;
        node = int'(ring_header[7:5]);
        if (ring_header[4] && node >= 1 && node <= TILES && (ring_header[3:0] == 4'd1 || ring_header[3:0] == 4'd2)) begin
          ring_open_until[node - 1] = $realtime + RING_WRITE_NS;
          if (ring_header[3:0] == 4'd1)
            hold[node - 1] = bench.ring_in_data[0];
        end
      end
    end else begin
      ring_in_frame = 1'b0;
    end
  end

  // GATE STATE
  longint open_until [TILES];              // last clk edge that a tile's clock may pass
  bit     needed [TILES][64];              // future edges that a tile's clock must pass
  longint needed_by [TILES][64];           // the accept edge of the column that needs it
  int     idle_reports [TILES];
  int     closed_reports [TILES];
  longint columns_before = 0;
  longint beats_before = 0;
  bit     busy_before = 1'b0;
  bit     was_running = 1'b0;
  longint idle_edges [TILES];
  longint idle_passed [TILES];

  task automatic check_gates();
    longint next_edge;
    next_edge = bench.cycle + 1;

    // what keeps the tiles open
    if (bench.core_state != bench.CORE_RUN || bench.rst_n !== 1'b1)
      for (int t = 0; t < TILES; t++) begin
        open_until[t] = next_edge + GATE_LINGER;
        hold[t] = 1'b0;
      end
    if (bench.columns_accepted != columns_before) begin
      longint n;
      n = bench.last_accept_edge;
      columns_before = bench.columns_accepted;
      for (int t = 0; t < TILES; t++) begin
        for (longint e = n + GATE_OPEN; e <= n + COLUMN_EDGES; e++) begin
          needed[t][e % 64] = 1'b1;
          needed_by[t][e % 64] = n;
        end
        if (open_until[t] < n + COLUMN_EDGES + GATE_LINGER)
          open_until[t] = n + COLUMN_EDGES + GATE_LINGER;
      end
    end
    if (bench.beats_accepted != beats_before) begin
      beats_before = bench.beats_accepted;
      for (int t = 0; t < TILES; t++)
        if (open_until[t] < bench.last_beat_edge + GATE_OPEN + 1)
          open_until[t] = bench.last_beat_edge + GATE_OPEN + 1;
    end
    if (bench.busy_now)
      for (int t = 0; t < TILES; t++)
        if (open_until[t] < next_edge + 1)
          open_until[t] = next_edge + 1;

    // the gate passes the next edge when its enable is high now
    for (int t = 0; t < TILES; t++) begin
      logic enable;
      enable = dpe_probe_pkg::root_enable[t];
      if (needed[t][next_edge % 64] && enable !== 1'b1 && closed_reports[t] < REPORTS) begin
        closed_reports[t]++;
        bench.fail($sformatf("tile %0d: root clock gate closed at edge %0d, which the column accepted at edge %0d needs",
                             t, next_edge, needed_by[t][next_edge % 64]));
      end
      needed[t][next_edge % 64] = 1'b0;
      if (next_edge > open_until[t] && $realtime > ring_open_until[t] && !hold[t]) begin
        idle_edges[t]++;
        if (enable !== 1'b0)
          idle_passed[t]++;
        if (enable !== 1'b0 && idle_reports[t] < REPORTS) begin
          idle_reports[t]++;
          bench.fail($sformatf("tile %0d: root clock gate passes edge %0d, %0d edges after the tile went idle",
                               t, next_edge, next_edge - open_until[t] + GATE_LINGER));
        end
      end
    end
  endtask

  // CHECKS AT EVERY SAMPLE
  always @(bench.sampled) begin
    bit running;
    if (!probes_found)
      find_probes();
    running = bench.core_state == bench.CORE_RUN;
    check_gates();

    // Every assertion is armed once a core reset is over. check_arm counts
    // reset edges only after the first six edges of its clock, so a power-up
    // reset shorter than POWER_UP_ARMING leaves them for the next reset.
    if (running && !was_running && dpe_probe_pkg::arms_found > 0) begin
      if (bench.resets_done == 1 && bench.reset_rise - bench.reset_fall < POWER_UP_ARMING) begin
        $display("NOTE probes: a power-up reset of %0d cycles arms no assertion", bench.reset_rise - bench.reset_fall);
      end else begin
        dpe_probe_pkg::copy_request++;
        #0.001;
        for (int i = 0; i < dpe_probe_pkg::arms_found && i < dpe_probe_pkg::ARM_SLOTS; i++)
          if (dpe_probe_pkg::armed[i] !== 1'b1)
            bench.fail($sformatf("assertions of %s not armed after the core reset", dpe_probe_pkg::arm_where[i]));
      end
    end

    if (bench.core_state == bench.CORE_CLEAR && bench.cycle - bench.reset_rise == CLEAR_END)
      check_image("at the end of the clear");
    if (running && was_running && busy_before && !bench.busy_now)
      check_image("after a record");
    was_running = running;
    busy_before = bench.busy_now && running;
    for (int t = 0; t < TILES; t++)
      produced_before[t] = bench.weights.produced[t];
  end

  final begin
    $display("NOTE probes: %0d SRAM image checks, idle edges that passed a root gate %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             image_checks, idle_passed[0], idle_edges[0], idle_passed[1], idle_edges[1],
             idle_passed[2], idle_edges[2], idle_passed[3], idle_edges[3]);
  end

endmodule
