Runs
====

One row for each run that decided something. Slack is at SS unless marked,
hold as SS / FF, area is standard-cell area without taps and fill. Runs up to
qfinal-3 were made on the working tree that was committed as d59e27e; later
rows name their commit. Records of the runs that changed the design or the
flow are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-1
     - tile
     - placement, no clock gating
     - +26.8
     - 0
     - not run
     - 4 edges (trial route)
     - not run
     - 8,575 (synthesis)
     - tile_trial.rst
   * - gate32-a
     - tile
     - global placement, clock gates from 32 bits
     - +25.2
     - 0
     - not run
     - not run
     - not run
     - 4,229 (synthesis)
     - tile_trial.rst
   * - cts-1
     - tile
     - clock tree, SRAMs on one leaf net
     - +21.5
     - 0
     - +10.0
     - not run
     - not run
     - 2,894 hold buffers
     - tile_route.rst
   * - cts-4
     - tile
     - clock tree, one buffer for each SRAM
     - +15.6
     - 0
     - +10.0
     - not run
     - not run
     - 881 hold buffers
     - tile_route.rst
   * - grt-1
     - tile
     - global route, failed
     - +10.5
     - 0
     - +9.1
     - 1
     - not run
     - 8,917
     - tile_route.rst
   * - grt-2
     - tile
     - global route, routability-driven placement
     - +8.3
     - 0
     - +9.9
     - 0
     - not run
     - 8,889
     - tile_route.rst
   * - route-1
     - tile
     - detailed route, failed, SRAMs abutted
     - not run
     - not run
     - not run
     - 0
     - 3 (M4 spacing)
     - not run
     - tile_route.rst
   * - route-2
     - tile
     - detailed route, failed, 45 nm gap
     - not run
     - not run
     - not run
     - 0
     - 417 pins off track
     - not run
     - tile_route.rst
   * - route-3
     - tile
     - detailed route, failed, 48 nm gap
     - not run
     - not run
     - not run
     - 0
     - 3 (obstruction spacing)
     - not run
     - tile_route.rst
   * - final-1
     - tile
     - final, no repair on extracted wires
     - +73.1
     - 0
     - -26.0 / -15.1
     - 0
     - 0
     - not read
     - tile_route.rst
   * - final-4
     - tile
     - final, GDS, views, port buffers
     - +37.6
     - 0
     - +24.6 / +12.9
     - 0
     - 0
     - 4,691
     - tile_route.rst
   * - qgrt-1
     - quad
     - global route, failed, north bar 45 rows
     - +21.9
     - 0
     - +4.2
     - 6
     - not run
     - not read
     - quad_route.rst
   * - qgrt-5
     - quad
     - global route, M4 and M6 adjustment 0.15
     - +21.5
     - 0
     - +8.5
     - 0
     - not run
     - not read
     - quad_route.rst
   * - qroute-1
     - quad
     - detailed route, failed, tiles placed exactly
     - not run
     - not run
     - not run
     - 0
     - 1,721 pins off track
     - not run
     - quad_route.rst
   * - qgrt-7
     - quad
     - global route, failed, spine 38 um
     - +3.3
     - 0
     - not run
     - 5
     - not run
     - not read
     - quad_route.rst
   * - qfinal-1
     - quad
     - final, GDS, north bar 55 rows
     - +59.9
     - 0
     - +34.9 / +13.7
     - 0
     - 0
     - 3,071
     - quad_route.rst
   * - qfinal-3
     - quad
     - final, GDS, hold margin 5 ps, port buffers
     - +61.1
     - 0
     - +24.6 / +8.7
     - 0
     - 0
     - 2,979
     - quad_route.rst
   * - qfinal-4
     - quad
     - final, GDS, SPEF round trip and the router's own check in the flow
     - +29.1
     - 0
     - +18.8 / +5.8
     - 0
     - 0
     - 2,991
     - quad_route.rst
   * - qfinal-5
     - quad
     - final, GDS, M8/M9 pairs every 7.2 um, tile M7 every 5.4 um
     - +12.3 (flow), +21.6 (sign-off)
     - 0
     - +6.1 / +5.9 (sign-off)
     - 0
     - 0
     - not read
     - quad_power_grid.rst
   * - hold-a
     - quad
     - final, GDS, ECO stage of its own
     - +43.5
     - 0
     - +26.5 / +8.8
     - 0
     - 0
     - 3,143
     - quad_hold.rst
   * - hold-b
     - quad
     - final, GDS, estimates from the extraction rules
     - +44.5
     - 0
     - +19.8 / +6.8
     - 0
     - 0
     - 3,112
     - quad_hold.rst
   * - hold-c
     - quad
     - final, GDS, hold mended at misses only, margin 10 ps
     - +42.8
     - 0
     - +26.3 / +10.1
     - 0
     - 0
     - 2,891
     - quad_hold.rst
   * - hold-d
     - quad
     - final, GDS, margins 12 ps (quad), 15 ps (tile)
     - +37.2
     - 0
     - +30.9 / +12.1
     - 0
     - 0
     - 2,919
     - quad_hold.rst
   * - centre-e
     - quad
     - global route, broadcast and load steer in centre bands
     - +27.9 (global route)
     - 0
     - not run
     - 1
     - not run
     - not read
     - quad_hold.rst
   * - centre-e2
     - quad
     - final, GDS, centre-e with M2 share 0.20
     - +10.9
     - 0
     - +28.8 / +12.2
     - 0
     - 0
     - 2,971
     - quad_hold.rst
   * - hold-f
     - quad
     - final, GDS, hold-d with M2 share 0.20
     - +35.1
     - 0
     - +36.2 / +12.1
     - 0
     - 0
     - 2,901
     - quad_hold.rst
   * - centre-g
     - quad
     - final, GDS, centre-e2 with quad margin 17 ps
     - +9.1
     - 0
     - +36.3 / +17.1
     - 0
     - 0
     - 3,001
     - quad_hold.rst
   * - hold-h
     - quad
     - final, GDS, hold-f with quad margin 17 ps
     - +38.8
     - 0
     - +37.6 / +17.1
     - 0
     - 0
     - 2,951
     - quad_hold.rst
   * - centre-i
     - quad
     - final, GDS, hold-h with the broadcast band (c0d89a7)
     - +35.6
     - 0
     - +41.1 / +17.1
     - 0
     - 0
     - 2,947
     - quad_hold.rst
   * - centre-j
     - quad
     - global route, broadcast band with the loader fix, tile setup aim 25 ps
     - -26.5 (global route)
     - not read
     - not run
     - 0
     - not run
     - not read
     - quad_hold.rst
   * - layout-87394b2
     - both
     - final, GDS, no band, tile setup aim 25 ps
     - +39.7 (quad), +29.4 (tile)
     - 0
     - +38.6 / +17.1 (quad), +29.5 / +15.1 (tile)
     - 0
     - 0
     - not read
     - quad_hold.rst
   * - release-1
     - both
     - sign-off, GDS, hand-off (clean clone of 0609103)
     - +36.1 (tile), +47.9 (quad)
     - 0
     - +14.2 (tile), +16.6 (quad), FF
     - 0
     - 0
     - 4,767 (tile), 2,966 (spine)
     - release.rst
   * - eco-a
     - quad ECO
     - ECO routed, mode read at the second stage (scratch, e96a63b's forerunner)
     - -631.3
     - -215,380
     - +15.3 (FF)
     - 0
     - 0
     - not read
     - eco_rounding.rst
   * - eco-b
     - quad ECO
     - ECO routed, mode registers per slot, gate on the guard bit's output
     - -159.2
     - -5,280
     - +5.3 (FF)
     - 0
     - 0
     - not read
     - eco_rounding.rst
   * - eco-c
     - quad ECO
     - ECO routed, guard bit cut at the first stage
     - -104.4
     - -1,105
     - +16.9 (FF)
     - 0
     - 0
     - not read
     - eco_rounding.rst
   * - eco-d
     - quad ECO
     - ECO routed, value-input gates started on their registers
     - -42.4
     - -651
     - +16.9 (FF)
     - 0
     - 0
     - not read
     - eco_rounding.rst
   * - eco-f
     - quad ECO
     - ECO routed and repaired on new cells at a 20 ps setup margin, fill back
     - +23.0
     - 0
     - +38.3 / +17.6
     - 0
     - 0
     - not read
     - eco_rounding.rst
   * - rounding-1
     - quad ECO
     - sign-off of the ECO (e96a63b), stopped after equiv
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - eco_rounding.rst
   * - rounding-2
     - quad ECO
     - sign-off of the ECO (64e62e0): all pass but levels (no tile run in that build) and record
     - +29.1
     - 0
     - +41.7 / +16.6
     - 0
     - 0
     - 3,059 (spine)
     - eco_rounding.rst
   * - tilecfg-2
     - tile
     - sign-off lock, design, bench, coverage, mutants with the twelfth run and the tile's probe bench (9ee69c0): mutants 30 of 30, control 20 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - test_plan.rst
   * - sram-power-1
     - quad
     - own power check on release-1's layouts with the SRAM read data nets counted: SRAMs 60.9 mW (15.2 mW a tile), cells 97.3 mW, idle 1.5%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - sram_power.rst
   * - limits-frozen
     - quad
     - bench runs reset_limits and ring_reset of the ECO's bench on release 1.0's RTL (rst_n released in 5 ps steps across a clk edge, writes 5, 6 and 7 ring cycles apart): pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - limit_runs.rst
   * - rounding-record
     - quad ECO
     - sign-off of the ECO with --record (8287bed's inputs): SIGNOFF PASS
     - +29.1
     - 0
     - +41.7 / +16.6
     - 0
     - 0
     - 3,059 (spine)
     - eco_rounding.rst
   * - release-1.1
     - all three
     - make signoff --release in a clean clone of 8287bed: SIGNOFF PASS for dpe_tile, dpe_quad and dpe_quad_rounding, own checks pass on both quads
     - +36.1 (tile), +47.9 (quad), +29.1 (ECO)
     - 0
     - +14.2 (tile), +16.6 (quad), +16.6 (ECO), FF
     - 0
     - 0
     - 4,767 (tile), 2,966 (spine), 3,059 (ECO'd spine)
     - release.rst
   * - rebuild-1.2
     - tile and quad
     - layout of both levels from the folded RTL, outlines fixed (bc7f2d2): tile at 53.0% by the floorplan's estimate with taps estimated (52.9% by the utilization check on the same layout in release-1.2); flow's own final timing
     - +29.4 (tile), +12.4 (quad)
     - 0
     - +15.1 (tile), +17.2 (quad), FF
     - 0
     - 0
     - 4,767 (tile), 3,031 (spine)
     - release.rst
   * - signoff-1.2-1
     - tile and quad
     - sign-off of the rebuild without --record (621c5df): dpe_tile SIGNOFF PASS; dpe_quad 29 checks pass, record fails on the moved quad figures (cells 14,927 against 14,555, setup, cell area)
     - +36.1 (tile), +13.2 (quad)
     - 0
     - +14.2 (tile), +14.5 (quad), FF
     - 0
     - 0
     - 4,767 (tile), 3,031 (spine)
     - release.rst
   * - gate-enables
     - quad, flat
     - flat timing check with the gate-enable and scan_en report on the rebuild (621c5df): worst enable the spine's load capture gate from load_first
     - +14.5 (flat, all endpoints)
     - 0
     - +29.5 / +14.3
     - not run
     - not run
     - not read
     - gate_enables.rst
   * - bench-period
     - quad
     - sign-off bench check at +period_ns 0.833 and 0.938 on scratch design files of 9b8fc78: 16 of 16 at each; both probe benches, 12 runs each at both periods, pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - bench_period.rst
   * - mutants-1.2
     - quad and tile
     - sign-off mutants on the folded RTL: quad default 29/30 and 20/20, quad seed 2 29/30 and 20/20, tile default 30/30 and 20/20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - mutants_1_2.rst
   * - release-1.2
     - tile and quad
     - make signoff --release in a clean clone of 75a0ef9 (71 min): SIGNOFF PASS for dpe_tile and dpe_quad, own checks pass; flat +14.5 / +14.3 ps, insertion 358.2 ps, skew 46.9 ps
     - +36.1 (tile), +13.2 (quad)
     - 0
     - +14.2 (tile), +14.5 (quad), FF
     - 0
     - 0
     - 4,767 (tile), 3,031 (spine)
     - release.rst
   * - ci-1.2-b
     - CI
     - clean clone of 6e90819, empty HOME: .ci/run, 8 checks pass in 12 min 48 s (ci-1.2-a at aee5893: 19 min 57 s beside other runs)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - grade-a
     - tile
     - placement at 833 ps (cb629f7), release 1.2's RTL and flow: every failing end a scan enable from ``scan_en``; synthesis estimate +3 ps, 26,253 cells
     - -59.9
     - -79,600
     - not run
     - not run
     - not run
     - not read
     - grade_833.rst
   * - gate-a
     - tile and quad
     - ``scan_en`` held at 0, capture gate still enabled from the load pins (f713cc8): quad placed -24.6 (``result_data[48]``), +9.1 after the tree, +11.5 at global route with overflow 1, stopped
     - +11.5 (quad, global route)
     - not read
     - not run
     - 1
     - not run
     - not read
     - grade_833.rst
   * - grade-b
     - tile and quad
     - to GDS and sign-off without --record (f05d0e4): capture gate from ``load_ready``; tile placed +33.2, quad placed +17.0; sign-off setup +35.3 (tile), +7.3 (quad), every check passing but the record
     - +31.3 (tile), +6.2 (quad), flow
     - 0
     - +15.0 (tile), +17.2 (quad), FF, flow
     - 0
     - 0
     - not read
     - grade_833.rst
   * - ci-2.0-a
     - CI
     - clean clone of 346d4b7 outside the lock's folder, empty HOME: .ci/run, 9 checks pass (the model test among them) in 10 min 22 s beside the record run, but sign-off's lock check read N/A there
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - record-2.0
     - tile and quad
     - make signoff --record on the sources of 64dcd2d: SIGNOFF PASS for both levels, figures into signoff.csv; own checks pass but the quad's scan chain check, which stopped at nine buffers (fixed in d9b8224, then passing on the same layouts); flat +11.0 / +15.0 ps, 938 ps bin +116.0 / +15.0 ps
     - +35.3 (tile), +7.3 (quad)
     - 0
     - +14.4 (tile), +15.5 (quad), FF
     - 0
     - 0
     - 4,682 (tile), 2,988 (spine)
     - grade_833.rst
   * - release-2.0-a
     - tile and quad
     - make signoff --release in a clone of 0e3277d outside the lock's folder: lock N/A, tile otherwise passing with the record's figures; stopped in the quad's sign-off and run again
     - +35.3 (tile)
     - 0
     - +14.4 (tile), FF
     - 0
     - 0
     - 4,682 (tile)
     - release.rst
   * - release-2.0
     - tile and quad
     - make signoff --release in a clean clone of 0e3277d beside the working tree (48 min): SIGNOFF PASS for dpe_tile and dpe_quad at 833 ps, own checks pass; flat +11.0 / +15.0 ps, 938 ps bin +116.0 / +15.0 ps, insertion 393.8 ps, skew 82.0 ps
     - +35.3 (tile), +7.3 (quad)
     - 0
     - +14.4 (tile), +15.5 (quad), FF
     - 0
     - 0
     - 4,682 (tile), 2,988 (spine)
     - release.rst
   * - ci-2.0-b
     - CI
     - clean clone of 670f98f beside the working tree, empty HOME: .ci/run, 9 checks pass with the lock checks passing, in 12 min 45 s on an idle machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - scan-a
     - tile and quad
     - release 2.0's routed layouts under the shift constraints that bound scan_en, sign-off slack only: the shift mode fails on scan_en alone, tile -919.4 ps, quad -942.3 ps, flat -1,807.7 ps
     - -942.3 (quad, shift)
     - not read
     - not read
     - 0
     - 0
     - 4,682 (tile), 2,988 (spine)
     - release_2_1.rst
   * - scan-b
     - tile and quad
     - the flow built to the scan_en bound, chains through the synchronizers: five tiles synthesized under the bound kept 1 to 3 tracks of overflow at global route; with release 2.0's netlists both routed, bound +105.0 (tile) and +142.1 ps (quad), flat +139.8 ps, crossings pass in the shift mode once the quad's reset entry took it; flat setup -5.5 ps
     - +28.1 (tile), +2.2 (quad)
     - not read
     - not read
     - 1 to 3 (tile, re-synthesized), then 0
     - 0
     - not read
     - release_2_1.rst
   * - spares-a
     - tile and quad
     - 12 spare clusters in each level on release 2.0's netlists: tile routed clean, 21.0 um; the quad kept one M4 track at a tile corner (also without spares), routed at 0.05; flat setup -4.0 ps on load_data[53], skew 57.3 ps
     - +45.4 (tile), +0.7 (quad), flow
     - 0
     - +15.1 (tile), +17.2 (quad), FF, flow
     - 1 (quad), then 0
     - 0
     - not read
     - release_2_1.rst
   * - skew-a
     - tile and quad
     - the tile's SRAM buffers kept off nets with over a quarter of its registers, on release 2.0's netlist: flat skew 82.0 -> 47.6 ps, insertion 393.8 -> 376.8 ps, flat +16.1 / +15.1 ps; three other tries not taken
     - +35.3 (tile), +11.8 (quad), flow
     - 0
     - +15.1 (tile), +17.1 (quad), FF, flow
     - 0
     - 0
     - not read
     - release_2_1.rst
   * - int-a
     - tile and quad
     - every change but the tap rule: quad overflow 2 on M5 and M6 at (163, 271) um; routed at 0.10 on both; quad sign-off +5.4 ps on load_valid -> in_record, flat skew 64.3 ps
     - +30.2 (tile), +1.5 (quad), flow
     - 0
     - +15.1 (tile), +17.0 (quad), FF, flow
     - 2, then 0
     - 0
     - not read
     - release_2_1.rst
   * - int-b
     - quad
     - int-a with the quad's repair 20 ps past zero: +42.9 ps at global route with one M2 track of overflow at the same corner; routed at 0.15 on M2
     - +22.2 (quad), flow
     - 0
     - +17.1 (quad), FF, flow
     - 1, then 0
     - 0
     - not read
     - release_2_1.rst
   * - ci-2.1-a
     - CI
     - clean clone of ebc05b3 beside the working tree, empty HOME: .ci/run, 11 checks pass with the lock checks passing, in 13 min 27 s beside the record run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - record-2.1
     - tile and quad
     - make signoff --record on ebc05b3: SIGNOFF PASS for both levels, figures into signoff.csv, own checks pass; flat +27.3 / +12.5 ps, 938 ps bin +132.3 / +12.5 ps, scan_en bound flat +158.0 ps, insertion 360.6 ps, skew 45.5 ps, 288 spares a level; its layouts gave the committed base-layer digests
     - +32.9 (tile), +26.6 (quad)
     - 0
     - +12.6 (tile), +15.7 (quad), FF
     - 0
     - 0
     - 4,648 (tile), 3,039 (spine)
     - release_2_1.rst
   * - release-2.1
     - tile and quad
     - make signoff --release in a clean clone of fa8c54d beside the working tree (53 min): both layouts equal the committed base-layer digests, SIGNOFF PASS for dpe_tile and dpe_quad at 833 ps with the record check matching 21 of 21 figures a level, own checks pass; DEFs byte for byte those of record-2.1
     - +32.9 (tile), +26.6 (quad)
     - 0
     - +12.6 (tile), +15.7 (quad), FF
     - 0
     - 0
     - 4,648 (tile), 3,039 (spine)
     - release.rst
   * - ci-2.1-b
     - CI
     - clean clone of ebdd6cd beside the working tree, empty HOME: .ci/run, 11 checks pass with the lock checks passing, in 13 min 11 s on an idle machine
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - fix-a
     - tile (fix)
     - scratch route, every changed net routed anew
     - not run
     - not run
     - not run
     - none
     - not run
     - 4,648 (tile)
     - release_2_2.rst: the data-bit nets lost their M5 wire, rejected
   * - fix-b
     - tile (fix)
     - scratch route with branches from old pins
     - not run
     - not run
     - not run
     - none
     - router faults left (end of line, M2)
     - 4,648 (tile)
     - release_2_2.rst
   * - fix-c
     - tile (fix)
     - fixed tile: GDS, abstract, views
     - +32.5 (flow)
     - 0
     - +15.1 (flow, FF)
     - none
     - 0 markers, 0 antenna faults
     - 4,648 (tile)
     - release_2_2.rst
   * - fix-d
     - quad (fix)
     - stopped at the scratch route (ODB-0370, tie cell)
     - not run
     - not run
     - not run
     - none
     - not run
     - not read
     - release_2_2.rst
   * - fix-e
     - quad (fix)
     - fixed quad: GDS, abstract, views
     - +24.7 (flow)
     - 0
     - +17.1 (flow, FF)
     - none
     - 0 markers, 0 antenna faults
     - not read
     - release_2_2.rst
   * - logic-a, logic-b
     - tile, quad (fix)
     - sign-off logic group: size, structure, crossings, equiv, rtl (quad), frozen pass
     - not run
     - not run
     - not run
     - none
     - not run
     - not read
     - release_2_2.rst
   * - rest-a, rest-b
     - tile, quad (fix)
     - sign-off rtl, layout, decks, timing groups pass (goals need frozen)
     - +32.4 (tile)
     - 0
     - +13.2 (tile)
     - none
     - pass
     - not read
     - release_2_2.rst
   * - bench-a
     - function (patched RTL)
     - patched bench passes (16 of 16), fails on release 2.1's RTL; coverage 100%; mutants 29/30, 20/20 (quad), 30/30, 20/20 (tile)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release_2_2.rst, test_plan.rst
   * - checks-2.2
     - both (fix)
     - hand-off set and own checks on the fixed layouts; flat +26.5 / +12.5, 938 bin +131.5 / +12.5
     - +26.5 (flat)
     - not read
     - +12.5 (flat, FF)
     - none
     - not run
     - not read
     - release_2_2.rst
   * - slvt-a, idle-a
     - tile, quad (2.0, 2.1)
     - tile to global route at six commits and three one-change variants; quad power of 2.0 rebuilt
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - specification.rst (thresholds and idle power of release 2.1)
   * - record-2.2
     - both (fix)
     - signoff --record on dpe_tile_status and dpe_quad_status: SIGNOFF PASS
     - +32.4 (tile), +27.7 (quad)
     - 0
     - +13.2 (tile), +15.7 (quad)
     - none
     - pass
     - 4,648 (tile)
     - release_2_2.rst
   * - release-2.2
     - both, base and fixed
     - clean clone of 0ed309c: make signoff --release, four SIGNOFF PASS, digests, layers, nets and own checks pass, exit 0 after 5949 s
     - +32.4 (tile), +27.7 (quad)
     - 0
     - +13.2 (tile), +15.7 (quad)
     - none
     - pass
     - 4,648 (tile)
     - release.rst
   * - ci-2.2
     - CI
     - clean clone of 0ed309c beside release-2.2, empty HOME: .ci/run, 12 checks pass in 12 min 16 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
   * - fix23-a
     - tile, quad (fix)
     - tile fixed with the copy query; quad stopped in the copy query (a net wired above M4 would lose a load)
     - +32.5 (tile, flow)
     - 0
     - +15.1 (tile, flow, FF)
     - none
     - 0 markers, 0 antenna faults (tile)
     - 4,648 (tile)
     - release_2_3.rst
   * - fix23-b
     - quad (fix)
     - fixed quad with the stub of ``net7348`` cut: GDS, abstract, views
     - +24.7 (flow)
     - 0
     - +17.1 (flow, FF)
     - none
     - 0 markers, 0 antenna faults
     - not read
     - release_2_3.rst
   * - record-tile-a
     - tile (fix)
     - signoff --record on dpe_tile_status: every check passes but crossings (unmatched waiver)
     - +32.4
     - 0
     - +13.2
     - none
     - pass
     - 4,648
     - release_2_3.rst
   * - record-quad-a
     - quad (fix)
     - signoff --record on dpe_quad_status, stopped after electrical failed (slew 0.328 ns on 18 pins)
     - not read
     - not read
     - not read
     - none
     - not run
     - not read
     - release_2_3.rst
   * - fix23-c
     - quad (fix)
     - fixed quad with the copy enables buffered in the near cluster; electrical and frozen pass
     - +24.7 (flow)
     - 0
     - +17.1 (flow, FF)
     - none
     - 0 markers, 0 antenna faults
     - not read
     - release_2_3.rst
   * - record-2.3
     - both (fix)
     - tile's crossings again without the waiver (pass); signoff --record on dpe_quad_status: all pass but levels, which read record-tile-a's verdict
     - +32.4 (tile), +26.6 (quad)
     - 0
     - +13.2 (tile), +15.7 (quad)
     - none
     - pass
     - 4,648 (tile)
     - release_2_3.rst
   * - copy-a
     - function (patched RTL)
     - copy test: 0 faults on the fixed sources, 48 faults at 24 offsets on release 2.2's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release_2_3.rst, test_plan.rst
   * - checks-2.3
     - both (fix)
     - hand-off set and own checks on the fixed layouts; flat +27.3 / +12.5, 938 bin +132.3 / +12.5
     - +27.3 (flat)
     - not read
     - +12.5 (flat, FF)
     - none
     - not run
     - not read
     - release_2_3.rst
   * - release-2.3
     - both, base and fixed
     - clean clone of efbd770: make signoff --release, four SIGNOFF PASS, digests, layers and nets pass; stopped in the fixed levels' hand-off set
     - +32.4 (tile), +26.6 (quad)
     - 0
     - +13.2 (tile), +15.7 (quad)
     - none
     - pass
     - 4,648 (tile)
     - release.rst
   * - ci-2.3
     - CI
     - clean clone of bb7f517 beside release-2.3, empty HOME: .ci/run, 13 checks pass in 27 min 58 s (an earlier run on efbd770: 26 min 2 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - release.rst
