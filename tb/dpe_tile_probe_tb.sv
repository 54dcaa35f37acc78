`timescale 1ns/1ps

module dpe_tile_probe_tb;
  import dpe_model_pkg::*;

  localparam int SPINE_ARM_SITES = 3;      // check_arm instances outside the tiles
  localparam int SUM_EDGES = 10;           // the tiles drive sum_* at edge 10 of a column
  localparam int REPORTS = 4;

  dpe_quad_probe_tb probes ();

  // ASSERTION ARMING
  // The tile's mutant check flattens dpe_tile but keeps the spine as RTL, so
  // the probes find the spine's three arming sites and none in a tile. The
  // quad's probe bench takes that count for a lost site, so we clear it
  // before the first sample and leave arming to the runs on the RTL, where
  // all eleven sites are found and judged.
  initial begin
    bit spine_only;
    #0.001;
    spine_only = dpe_probe_pkg::arms_found == SPINE_ARM_SITES;
    for (int i = 0; i < dpe_probe_pkg::arms_found && i < dpe_probe_pkg::ARM_SLOTS; i++)
      if (dpe_probe_pkg::tile_of(dpe_probe_pkg::arm_where[i]) >= 0)
        spine_only = 1'b0;
    if (spine_only) begin
      $display("NOTE probes: only the spine's %0d arming sites are found, as the tiles are flattened, so arming is not checked",
               dpe_probe_pkg::arms_found);
      dpe_probe_pkg::arms_found = 0;
    end
  end

  // TILE SUM PORTS
  // The spine drives a fixed word for a special segment, so the result port
  // never shows that segment's sum. The tile's sum ports do, and the tile is
  // not flattened into the quad here, so we hold them to the model's adder
  // tree. The spine nets read below are those ports.
  typedef struct {
    longint     accept_edge;
    longint     reset_fall;
    fold_t      fold [TILES][$];
    tile_sums_t sums [TILES][$];
  } column_sums_t;

  column_sums_t pending[$];
  longint       columns_before = 0;
  int           sum_checks = 0;
  int           special_checks = 0;
  int           sum_reports = 0;

  function automatic bit sums_match(int t, fold_t fold, tile_sums_t want);
    if (probes.bench.dut.sum_valid[t] !== 1'b1 || probes.bench.dut.sum_mask[4*t +: 4] !== want.mask)
      return 1'b0;
    if (want.mask == '0)
      return 1'b1;
    if (probes.bench.dut.sum_format[t] !== fold.format || probes.bench.dut.sum_exponent[9*t +: 9] !== want.exponent)
      return 1'b0;
    for (int k = 0; k < 4; k++)
      if (want.mask[k])
        if (probes.bench.dut.sum_value[112*t + 28*k +: 28] !== want.value[k] ||
            probes.bench.dut.sum_special[8*t + 2*k +: 2] !== want.special[k] ||
            probes.bench.dut.sum_column[32*t + 8*k +: 8] !== fold.column[k])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit has_special(fold_t fold, tile_sums_t sums);
    for (int k = 0; k < 4; k++)
      if (fold.format && sums.mask[k] && sums.special[k] != 2'b00)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every version of the fold that the column may meet is a candidate, as
  // in the result port check.
  task automatic check_sums(column_sums_t column);
    for (int t = 0; t < TILES; t++) begin
      bit found;
      found = 1'b0;
      for (int j = 0; j < column.sums[t].size() && !found; j++)
        if (sums_match(t, column.fold[t][j], column.sums[t][j])) begin
          found = 1'b1;
          if (has_special(column.fold[t][j], column.sums[t][j]))
            special_checks++;
        end
      sum_checks++;
      if (!found && sum_reports < REPORTS) begin
        sum_reports++;
        probes.bench.fail($sformatf("tile %0d: sums of the column accepted at edge %0d match no version of its fold: valid %b mask %b value %h special %h exponent %0d",
                                    t, column.accept_edge, probes.bench.dut.sum_valid[t], probes.bench.dut.sum_mask[4*t +: 4],
                                    probes.bench.dut.sum_value[112*t +: 112], probes.bench.dut.sum_special[8*t +: 8],
                                    probes.bench.dut.sum_exponent[9*t +: 9]));
      end
    end
  endtask

  // Columns that a core reset meets in flight are not judged.
  always @(probes.bench.sampled) begin
    bit running;
    running = probes.bench.core_state == probes.bench.CORE_RUN;

    if (probes.bench.columns_accepted != columns_before) begin
      columns_before = probes.bench.columns_accepted;
      if (running) begin
        column_sums_t column;
        column.accept_edge = probes.bench.last_accept_edge;
        column.reset_fall = probes.bench.reset_fall;
        for (int t = 0; t < TILES; t++)
          foreach (probes.bench.weights.versions[t][probes.bench.stream_now.fold][j]) begin
            fold_t fold;
            fold = probes.bench.weights.versions[t][probes.bench.stream_now.fold][j].fold;
            column.fold[t].push_back(fold);
            column.sums[t].push_back(tree(fold, probes.bench.stream_now.data));
          end
        pending.push_back(column);
      end
    end

    while (pending.size() > 0 && probes.bench.cycle >= pending[0].accept_edge + SUM_EDGES) begin
      column_sums_t column;
      column = pending.pop_front();
      if (running && probes.bench.reset_fall == column.reset_fall && probes.bench.cycle == column.accept_edge + SUM_EDGES)
        check_sums(column);
    end
  end

  final
    $display("NOTE tile sums: %0d checked, %0d with a special segment", sum_checks, special_checks);

endmodule
