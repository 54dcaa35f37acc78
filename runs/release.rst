Release build
=============

Release 2.3
-----------

Run release-2.3 was ``make signoff`` in a fresh clone of commit efbd770
beside the working tree, with an empty build folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built and signed off release 2.1 as before, built the fix of both levels
on the rebuilt layouts, compared them with release 2.1 and signed them off:

.. code-block:: text

   BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers
   BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers
   BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers
   LAYERS PASS dpe_tile: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
   LAYERS PASS dpe_quad: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
   61 of 32724 nets changed between build/dpe_tile/6_final.def and build/dpe_tile_status/6_final.def
   70 of 24534 nets changed between build/dpe_quad/6_final.def and build/dpe_quad_status/6_final.def
   NETS PASS
   SIGNOFF PASS dpe_tile_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad_status: 31 passed; not applicable: antenna, rebuilt, faults

The run was then stopped, in the hand-off set of the fixed levels, so that
the release could land within the session; the own checks on the fixed
layouts did not run in it. They ran on the working build (run checks-2.3,
``CHECKS PASS on the fixed layouts``), whose routed DEFs of both fixed
levels are the same, byte for byte, as the release run's (their GDS files
differ only in the date of their header). Every own check of release
2.1's layouts passed in it, in the hand-off set and after the sign-off. The release run took over an hour to
reach release 2.1's sign-off, beside two CI runs and the working build's
own checks.

Mutants against the main bench alone: tile 93.3% of all (28 of 30) and
95.0% in control logic (19 of 20), quad 96.7% (29 of 30) and 95.0% (19 of 20), release 2.1's
survivors. Coverage is 100% of lines and branches at both fixed levels.

CI time of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

CI adds the copy test on the patched sources, so it runs 13 checks.
``.ci/run`` ran twice in fresh clones beside the working tree, with an
empty ``HOME``: on efbd770 beside the release run and the working build's
own checks (13 passed, 1562 s), and on bb7f517 beside the release run
(13 passed, 1678 s, run ci-2.3). Both are over the 20 minutes that CI aims
at. The quad's function check (bench, coverage and mutants, four threads)
took all of the second run's time, its bench 741 s against 246 s for the
tile's, on a machine that also ran the release's sign-off on 8 threads. CI
was not timed on an idle machine for release 2.3.

Release 2.2
-----------

Run release-2.2 was ``make signoff`` in a fresh clone of commit 0ed309c
beside the working tree, with an empty build folder, on 8 threads, in one
go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   exit 0 after 5949 s

It built and signed off release 2.1 as before, then built both fixes on the
rebuilt layouts, compared them with release 2.1, signed them off, made the
hand-off set from the fixed layouts (39 files in the manifest, spare maps
marked) and ran every own check on them:

.. code-block:: text

   BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers
   BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers      (fixed tile)
   BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers      (fixed quad)
   LAYERS PASS dpe_tile: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
   LAYERS PASS dpe_quad: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
   NETS PASS (26 nets in the tile, 33 in the quad, no clock or power net)
   SIGNOFF PASS dpe_tile_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad_status: 31 passed; not applicable: antenna, rebuilt, faults
   CHECKS PASS on the fixed layouts

The routed DEFs of all four levels are the same, byte for byte, as those
of the working build that run record-2.2 read, and the record check matched
21 of 21 figures on every level. Mutants on the patched RTL by the main
bench alone: tile 93.3% of all (28 of 30) and 95.0% in control logic (19 of
20), quad 96.7% (29 of 30) and 95.0% (19 of 20), with release 2.1's
survivors.

CI time of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

CI adds the patched bench on ``dpe_quad_status``. ``.ci/run`` ran in a
fresh clone beside the working tree, with an empty ``HOME``, while run
release-2.2 was going:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-2.2
     - 0ed309c
     - 12 checks pass, beside run release-2.2
     - 12 min 16 s

Release 2.1
-----------

Run release-2.1 was ``make signoff`` in a fresh clone of commit fa8c54d
beside the working tree, with an empty build folder, on 8 threads, in one
go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   exit 0 after 3189 s

It synthesized both levels from the RTL, laid them out with the spare
cells, made the hand-off set of both levels with the spare maps and
base-layer digests, compared both layouts with the digests committed from
run record-2.1, ran the sign-off command on each level and then the other
own checks:

.. code-block:: text

   BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers
   BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its routed DEFs are the same, byte for byte, as those of run record-2.1,
and the record check matched 21 of 21 figures on each level. The figures
of release 2.1 are therefore those of record-2.1 (run record, Release 2.1).

Mutants at the release, by the main bench alone, are release 2.0's: the
tile 93.3% of all (28 of 30) and 95.0% in control logic (19 of 20), the
quad 96.7% (29 of 30) and 95.0% (19 of 20), with the same survivors.

CI time of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

CI now also places the quad and checks its floorplan. ``.ci/run`` ran in a
fresh clone beside the working tree, with an empty ``HOME`` and no other
variables:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-2.1-a
     - ebc05b3
     - 11 checks pass, beside run record-2.1
     - 13 min 27 s
   * - ci-2.1-b
     - ebdd6cd
     - 11 checks pass, the machine otherwise idle
     - 13 min 11 s

Release 2.0
-----------

Run release-2.0 was ``make signoff`` in a fresh clone of commit 0e3277d with
an empty build folder, on 8 threads, in one go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   exit 0 after 2895 s

It synthesized both levels from the RTL at 833 ps, laid them out in the
fixed outlines, made the hand-off set of both levels (33 files in the
manifest) with the flat timing at 833 ps and 938 ps and the power check,
ran the sign-off command on each level and then the other own checks. Its
DEFs are the same, byte for byte, as those of run record-2.0, whose figures
the release's record check compared with ``runs/signoff.csv`` (21 of 21
items on each level).

.. code-block:: text

   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first try of this run (release-2.0-a) stood in a clone outside the
folder that holds the locked files, so its lock check found nothing to
compare and read N/A. The tile passed every other check with the same
figures, and the run was stopped in the quad's sign-off and made again from
a clone beside the working tree.

Sign-off's worst setup path of each level, at SS:

.. code-block:: text

   dpe_tile  setup/func/SS  0.035349 ns, u_adder_tree.emax6[0]$_DFFE_PP_/QN to u_adder_tree.term7[141]$_DFFE_PP_/D
   dpe_quad  setup/func/SS  0.007328 ns, load_last to u_load_steer.in_record$_DFFE_PP_/D

   Startpoint: load_last (input port clocked by clk)
   Endpoint: u_load_steer.in_record$_DFFE_PP_
                             0.5150    0.8864 v input external delay
     1    0.5441    0.0259    0.0772    0.9709 v hold5249/Y (HB3xp67_ASAP7_75t_R)
     1    0.5649    0.0150    0.0448    1.0157 v hold9019/Y (BUFx4_ASAP7_75t_R)
                    0.0152    0.0000    1.0898 ^ u_load_steer.in_record$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                        0.0073   slack (MET)

Mutants at the release, by the main bench alone:

.. code-block:: text

   dpe_tile  93.333 % (at least 85), 28 of 30 caught; control 95 % (at least 70), 19 of 20
     survivor 13 (all): rtl/tile_multiplier.sv:57: g_lane[8].u_multiplier.p_live stuck at 1
     survivor 29 (all): rtl/tile_loader.sv:273: 'offset < (FILL_BITS+1)'(taken)' stuck at 1, in the logic of u_loader.lane_hit
     survivor 98 (control): rtl/tile_clock_control.sv:44: u_clock_control.gate_en stuck at 1
   dpe_quad  96.667 % (at least 85), 29 of 30 caught; control 95 % (at least 70), 19 of 20
     survivor 6 (all): rtl/tile_ring_node.sv:91: '~core_reset_seen' stuck at 1, in the logic of u_tile_sw.u_ring_node.accept
     survivor 92 (control): rtl/tile_loader.sv:273: u_tile_se.u_loader.lane_hit[5] stuck at 1

The survivors are those argued in the test plan (mutant survivors): the
probe benches kill the ``p_live``, lane-hit and gate-enable mutants outside a
release, and ``~core_reset_seen`` is the known survivor of release 1.2.

.. list-table:: Release 2.0 at 833 ps against release 1.2 at 938 ps
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.2, run release-1.2
     - Release 2.0, run release-2.0
   * - Cells, synthesized
     - tile; spine; all levels
     - 25,963; 14,927; 118,729
     - 26,090; 14,643; 118,953
   * - Standard-cell area, routed
     - tile; spine
     - 4,766.8 um2; 3,030.6 um2
     - 4,681.9 um2; 2,988.4 um2
   * - Setup at SS (sign-off)
     - tile; quad
     - +36.1 ps; +13.2 ps
     - +35.3 ps; +7.3 ps
   * - Hold at FF (sign-off)
     - tile; quad
     - +14.2 ps; +14.5 ps
     - +14.4 ps; +15.5 ps
   * - Flat setup at SS, every endpoint
     - both levels
     - +14.5 ps
     - +11.0 ps (spine registers +11.0, tiles +32.2)
   * - Flat hold at FF
     - both levels
     - +14.3 ps
     - +15.0 ps
   * - Flat setup and hold at 938 ps
     - both levels
     - (as above)
     - +116.0 ps, +15.0 ps
   * - Insertion (max) and skew at SS
     - flat
     - 358.2 ps, 46.9 ps
     - 393.8 ps, 82.0 ps
   * - Hold buffers, share of cell area
     - tile; spine
     - 2.45%; 5.83%
     - 2.58%; 5.73%
   * - SLVT share of cells
     - tile; spine; all levels
     - 7.3%; 6.4%; 7.2%
     - 9.0%; 8.1%; 8.8%
   * - Power (sign-off, quad with its tiles)
     - quad
     - 255.0 mW
     - 290.4 mW
   * - Power (own check): cells, SRAMs; idle over full load
     - quad
     - 97.4 mW, 60.9 mW; 1.4%
     - 112.8 mW, 68.3 mW; 1.5%
   * - Static drop, VDD and VSS
     - tile; quad
     - 0.41%, 0.42%; 1.33%, 1.08%
     - 0.50%, 0.46%; 1.55%, 1.27%
   * - Mutants, all and control, main bench
     - tile; quad
     - 93.3%, 95.0%; 96.7%, 95.0%
     - 93.3%, 95.0%; 96.7%, 95.0%

Own checks of run release-2.0: flat timing at SS and FF, at 833 ps and in
the 938 ps bin, passed; power with 100% of pins annotated in both windows;
SLVT, hold buffers, utilization (53.0% at the floorplan, 55.7% routed),
the four-state reset run at 0.833 ns (no unknown sample, ready after 262
cycles), the scan chain check and shift of both levels (25,325 flops in 40
chains in the quad, no mismatch) and the model's own test (284 checks).

Sign-off's RTL check of the tile again leaves 7 of 16,966 compare points on
20,000 random cycles, the same points as in release 1.2; the quad's is a
full proof.

CI time of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

CI now also runs the model's own test. ``.ci/run`` ran in a fresh clone
beside the working tree, with an empty ``HOME`` and no other variables, on a
machine otherwise idle:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-2.0-a
     - 346d4b7, clone outside the lock's folder
     - 9 passed, with sign-off's lock check N/A
     - 10 min 22 s, beside the record run
   * - ci-2.0-b
     - 670f98f
     - 9 passed, lock checks passing
     - 12 min 45 s

Release 1.2
-----------

Run release-1.2 was ``make signoff`` in a fresh clone of commit 75a0ef9 with
an empty build folder, on 8 threads, in one go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   exit 0 after 4258 s

It synthesized both levels from the RTL, with round toward zero now in
``rtl/``, laid them out in the fixed outlines, made the hand-off set of both
levels (31 files in the manifest) with the flat timing and power checks,
ran the sign-off command on each level and then the other own checks. Its
DEFs and netlists are the same, byte for byte, as those of the working
build of bc7f2d2, whose sign-off (run signoff-1.2-1) renewed the quad's
record for its size, placement and slack (84e7891).

.. code-block:: text

   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile is release 1.1's tile: the same netlist, 25,963 cells, in the same
outline, and every sign-off figure as recorded. The quad's spine now
synthesizes the rounding logic with the normalizer, 14,927 cells against
release 1.0's 14,555 and the ECO's 997 added ones.

.. list-table:: Release 1.2 from the RTL against release 1.1's ECO
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.1 (ECO), run release-1.1
     - Release 1.2 (RTL), run release-1.2
   * - Cells, synthesized
     - tile; spine; all levels
     - 25,963; 14,555 and 997 added by the ECO; 118,729 (sign-off levels)
     - 25,963; 14,927; 118,729 (sign-off levels)
   * - Standard-cell area, routed
     - spine
     - 3,059.5 um2
     - 3,030.6 um2
   * - Setup at SS (sign-off)
     - tile; quad
     - +36.1 ps; +29.1 ps
     - +36.1 ps; +13.2 ps
   * - Hold at FF (sign-off)
     - tile; quad
     - +14.2 ps; +16.6 ps
     - +14.2 ps; +14.5 ps
   * - Flat setup at SS, every endpoint
     - both levels
     - +22.9 ps
     - +14.5 ps (spine registers +48.3, tiles +34.9)
   * - Flat hold at FF
     - both levels
     - +15.0 ps
     - +14.3 ps
   * - Insertion (max) and skew at SS
     - flat
     - 358.3 ps, 46.7 ps
     - 358.2 ps, 46.9 ps
   * - Hold buffers, share of cell area
     - tile; spine
     - 2.45%; 5.72%
     - 2.45%; 5.83%
   * - SLVT share of cells
     - tile; spine; all levels
     - 7.3%; 7.1%; 7.3%
     - 7.3%; 6.4%; 7.2%
   * - Power (sign-off, quad with its tiles)
     - quad
     - 255.2 mW
     - 255.0 mW
   * - Power (own check): cells, SRAMs; idle over full load
     - quad
     - 97.7 mW, 60.9 mW; 1.5%
     - 97.4 mW, 60.9 mW; 1.4%
   * - Static drop, VDD and VSS
     - tile; quad
     - 0.41%, 0.42%; 1.39%, 1.15%
     - 0.41%, 0.42%; 1.33%, 1.08%

The quad's worst path moved. In release 1.1 it was a value register input
behind one of the ECO's gates. Built from the RTL, the value registers keep
+55.8 ps, and the worst path is the enable of the load capture gate
(``u_load_steer.u_capture_gate``), taken from the ``load_first`` pin with
its 515 ps budget through a 66 ps hold buffer, into a gate whose clock arrives at
266 ps, about 85 ps ahead of the spine's registers:

.. code-block:: text

   Startpoint: load_first (input port clocked by clk)
   Endpoint: u_load_steer.u_capture_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
        0.0665    0.9624 v hold9284/Y (HB2xp67_ASAP7_75t_R)
                  1.0971   data arrival time
                  1.2039 ^ u_load_steer.u_capture_gate.u_cell/CLK (ICGx8DC_ASAP7_75t_L)
                  0.0132   slack (MET)

Release 1.0's flat worst path (+33.5 ps) was also a clock gate's enable.
This one's margin rests on the hold repair of each netlist, and at 833 ps
it lacks about 90 ps (``gate_enables.rst``).

Own checks of run release-1.2: flat timing at SS and FF passed, insertion
358.2 ps and skew 46.9 ps at SS, power with 100% of pins annotated in both
windows, SLVT, hold buffers, tile utilization 52.9% at the floorplan
(56.2% routed), reset with unknown inputs (no faulty sample, ready after 262
cycles), scan chains of both levels (5,442 flops a tile, 25,325 in the quad,
none outside a chain, chains of 45 to 771 flops) and scan shift with no
mismatch. At the release the mutant figures count the main bench alone:
93.3% / 95.0% (tile), 96.7% / 95.0% (quad). Coverage is 100% of lines and
branches at both levels.

Sign-off's RTL check of the tile is not a full proof, as in release 1.1:

.. code-block:: text

   note: not a full proof: 7 of 16966 compare points rest on 20000 random cycles
   (u_adder_tree.member7[1][0], u_adder_tree.member7[2][0], u_adder_tree.member7[2][1] and 4 more)

The points and what the log shows of their cause are in the test plan
(Equivalence points on random cycles). The quad's RTL check is a full proof.

CI time
~~~~~~~

Release 1.1's CI took 21.8 minutes. Its two function checks, of release
1.0's quad and of the ECO's patched copy, ran side by side, and the tile's
function check ran after them. Release 1.2 has one quad, and the tile's
check now starts beside the quad's (b6d6a5b). ``.ci/run`` was run in a fresh
clone with an empty ``HOME`` and no other variables:

.. code-block:: text

   env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> bash .ci/run

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci-1.2-a
     - aee5893, tile check after the wait
     - 8 passed
     - 19 min 57 s, beside mutant runs of 4 threads
   * - ci-1.2-b
     - 6e90819, tile check beside the quad's
     - 8 passed
     - 12 min 48 s, machine otherwise idle

The quad's function check, with its mutants, sets the time. Run ci-1.2-a
shared the machine with other sign-off runs, so the two times do not
measure the change alone.

Release 1.1
-----------

Run release-1.1 was ``make signoff`` in a fresh clone of commit 8287bed with
an empty build folder, on 8 threads, in one go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff exit 0 after 9377 s

It built the tile, release 1.0's quad and the round-toward-zero ECO on it,
the hand-off set of all three (49 files in the manifest, with the ECO'd
quad's views in ``dpe_quad_rounding/``) with the flat timing and power
checks of both quads, then ran the sign-off command on each configuration
and the other own checks on both quads. Every sign-off figure of the tile
and of release 1.0's quad came out as in release-1, to the last digit. The
own power check now reads 60.9 mW of SRAM power in the quad where release-1
read 59.9 mW, because it counts the SRAMs' read data nets since aad142b
(``sram_power.rst``).

.. code-block:: text

   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpe_quad_rounding: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Own checks (release-1.1)
   :header-rows: 1

   * - Check
     - dpe_quad (1.0)
     - dpe_quad_rounding (1.1)
   * - Flat setup at SS, hold at FF
     - +33.5 ps, +15.0 ps
     - +22.9 ps, +15.0 ps
   * - Insertion (max), skew at SS
     - 358.2 ps, 46.7 ps
     - 358.3 ps, 46.7 ps
   * - Hold buffers, spine
     - 5.90%
     - 5.72%
   * - SLVT, spine and all levels
     - 5.4%, 7.0%
     - 7.1%, 7.3%
   * - Power, full load: cells, SRAMs; idle over full
     - 97.3 mW, 60.9 mW; 1.5%
     - 97.7 mW, 60.9 mW; 1.5%
   * - Scan shift, flops in chains (outside)
     - 25,321 (0), clean
     - 25,325 (0), clean
   * - Reset with unknown inputs
     - pass
     - pass
   * - Plain SDC against the committed, func and shift
     - agree
     - agree

The tile's own checks (utilization 52.9% at the floorplan, 56.2% routed;
hold buffers 2.45%; SLVT 7.3%; scan shift of its 8 chains) passed in both
runs of the checks. At this release the mutant figures count the main bench
alone: 93.3% / 95.0% (tile), 96.7% / 95.0% (both quads).

Release 1.0
-----------

The release build ran in a fresh clone of commit 0609103 with an empty build
folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"

Synthesis, layout and views of both levels and the hand-off set (with the
flat timing and power checks) took 45 minutes and passed. The sign-off
command then refused the two flags in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the sign-off runs and the remaining own checks were made by hand in the
same clone, with the commands of ``make signoff``'s recipe. Before them the
clone was brought to d15e4fd, whose changes after 0609103 touch only
documents, records, comments of the Makefile and the project's utilization
check (which now judges the floorplan figure and reports the routed one);
make found every layout stage up to date.

.. code-block:: text

   signoff run signoff/dpe_tile.toml -j 8 --record
   signoff run signoff/dpe_quad.toml -j 8 --record
   signoff run signoff/dpe_tile.toml -j 6 --release --out build/signoff/dpe_tile_release
   signoff run signoff/dpe_quad.toml -j 12 --release --out build/signoff/dpe_quad_release
   make check-slvt check-hold-buffers check-utilization check-reset-x check-scan-shift

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record, 920 s)
   SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (--record, 1,610 s)
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (--release, 1,243 s)
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release, 1,107 s)

The record runs of the quad and the release run of the tile ran side by
side. The own checks run by hand all passed: SLVT, hold buffers,
utilization, reset with unknown inputs, scan chains and scan shift.

``runs/signoff.csv`` holds the figures of the two ``--record`` runs. The
release runs compared their figures with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpe_tile
     - dpe_quad
     - Source
   * - Setup slack at SS / hold slack at FF
     - +36.1 / +14.2 ps
     - +47.9 / +16.6 ps
     - sign-off, record runs
   * - Static drop
     - 0.42%
     - 1.38% VDD, 1.11% VSS
     - sign-off ir
   * - Synthesized cells
     - 25,963
     - 14,555 (spine), 118,357 (all levels)
     - sign-off size
   * - Die area
     - 16,062 um2
     - 82,913 um2
     - sign-off goals
   * - Mutants, all / control (record runs)
     - 93.3% / 95.0%
     - 96.7% / 100%
     - sign-off mutants
   * - Mutants, all / control (release runs, main bench alone)
     - 93.3% / 95.0%
     - 96.7% / 95.0%
     - sign-off mutants
   * - Flat setup at SS / hold at FF
     -
     - +33.5 / +15.0 ps
     - flat timing script
   * - Insertion, latest sink / skew at SS
     -
     - 358.2 ps / 46.7 ps
     - flat timing script
   * - Hold buffers
     - 2.45%
     - 5.90%
     - hold buffer check
   * - SLVT share
     - 7.3%
     - 5.4% (spine), 7.0% (all levels)
     - SLVT check
   * - Utilization
     - 52.9% at the floorplan, 56.2% routed
     -
     - utilization check
   * - Idle over full-load standard-cell power
     -
     - 1.5% (1.43 of 97.1 mW, estimate)
     - power check
   * - Scan shift, reset with unknown inputs
     - 0 mismatches, 0 unknown samples
     - 0 mismatches, 0 unknown samples
     - scan and reset checks

Against the build of 1bc0dd9 (runs/signoff_clean.rst) the quad's setup went
from +21.6 to +47.9 ps and its hold from +5.9 to +16.6 ps, its hold buffers
from 9.21% to 5.90%, flat hold from +6.1 to +15.0 ps and flat setup from
+13.5 to +33.5 ps. The tile's setup went from +39.0 to +36.1 ps.

What was not run
----------------

* ``make checks`` as a whole: its flat timing and power checks ran once, in
  the hand-off recipe, and the others by hand as above.
* The release runs' mutant figures count the main bench alone. The probe
  bench, which kills the gate-enable and stray-lane mutants, runs as an extra
  bench in the record runs.
