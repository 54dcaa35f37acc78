# Tupiza-DPE

Tupiza-DPE is a quad of four hardened sparse dot-product tiles around a
vertical spine, in ASAP7 at 1,200 MHz (833 ps). Each tile holds up to 256
folds of a pruned stationary matrix in five SRAMs, each fold being 16 nonzero
INT8 or BF16 weights packed onto 16 lanes. Every cycle one streaming column of
16 elements enters at the south edge, all four tiles apply one fold to it,
and up to 16 FP32 or INT8 segment sums leave on a 640-bit port at the north
edge, 14 cycles later. That is 64 nonzero MACs a cycle. The quad owns its
clock from the pin to every tile and SRAM, and a 100 MHz register ring
threads the spine and the four tiles. The FP32 sums are rounded to nearest
even or toward zero, selected by CONTROL bit 1 of the quad's ring node.

![Routed quad, 290 x 286 um: four tiles (abstracts) around the spine, south and north bars](doc/images/dpe_quad.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst), and the
routed tile is drawn in [doc/images/dpe_tile.png](doc/images/dpe_tile.png).
Both pictures are of the layouts of run record-2.1, which run release-2.1
rebuilt to the same base-layer digests.

The head is release 2.1: release 2.0's function, ports, pins, latency,
outlines and 833 ps clock, with spare cells placed in both levels for later
metal-only fixes and with `scan_en` timed in the shift mode. The RTL is
unchanged. Each level carries 12 clusters of 24 spare cells (288 cells, not
counted among the synthesized cells below), fixed at the floorplan, with
their inputs tied and their flops on the clock of the logic around them.
The hand-off carries a map of the spares and a digest of the base layers
of each level, and `make signoff` compares a rebuilt layout with the
committed digests before it signs off. The shift mode bounds `scan_en` to
one core cycle from the quad pin to every scan enable and gate test enable,
and the chains now pass through the ring and core synchronizers, each
first stage directly ahead of its second.

## Release 2.1

`make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in one go in a fresh
clone of commit fa8c54d with an empty build folder (53 min,
`runs/release.rst`, run release-2.1). It synthesized and laid out both
levels, made the hand-off set with its reports, compared both layouts with
the committed base-layer digests, and then gave:

    SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every own check passed. The commits after fa8c54d add documents and
records only. The release 2.1 figures below are from run record-2.1 on
commit ebc05b3, whose layouts the release run rebuilt to the same
base-layer digests and whose figures its record check matched: the
sign-off command's report of each level (also in `runs/signoff.csv`), the
project's own checks and the hand-off reports. Release 2.0's figures come
from run release-2.0 on commit 0e3277d. The runs that decided release 2.1
are recorded in `runs/release_2_1.rst`.

| Target | Limit | dpe_tile 2.1 | dpe_tile 2.0 | dpe_quad 2.1 | dpe_quad 2.0 | Source |
|---|---|---|---|---|---|---|
| Clock period of `clk` | 833 ps | 833 ps | 833 ps | 833 ps | 833 ps | design files |
| Setup slack at SS (0.63 V, 100 C), 5% OCV | >= 0 | +32.9 ps | +35.3 ps | +26.6 ps | +7.3 ps | sign-off slack |
| Hold slack, worst of SS and FF | >= 0 | +12.6 ps | +14.4 ps | +15.7 ps | +15.5 ps | sign-off slack |
| `scan_en` bound in the shift mode, SS | >= 0 | +144.8 ps (460 ps) | not timed | +136.1 ps (833 ps, 373 ps to the tiles) | not timed | sign-off slack |
| Flat setup (SS) and hold (FF) across both levels | >= 0 | | | +27.3 ps, +12.5 ps | +11.0 ps, +15.0 ps | own script |
| Flat `scan_en` bound, SS | >= 0 | | | +158.0 ps | not timed | own script |
| Flat setup (SS) and hold (FF) at 938 ps, same budgets in ps | >= 0 | | | +132.3 ps, +12.5 ps | +116.0 ps, +15.0 ps | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | | 360.6 ps | 393.8 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | | 45.5 ps | 82.0 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.49% | 0.50% | 1.55% VDD, 1.23% VSS | 1.55% VDD, 1.27% VSS | sign-off ir |
| Hold buffers, share of standard-cell area | < 10% | 1.79% | 2.58% | 5.13% | 5.73% | own script |
| SLVT share of cells, routed | <= 35% | 15.8% | 9.0% | 7.9% (spine), 14.5% (all levels) | 8.1% (spine), 8.8% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | | 1.8% (estimate) | 1.5% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | | 14 | 14 | bench figure |
| Throughput | 1 column a cycle | | | 1000 columns a kcycle | 1000 columns a kcycle | bench figure |
| Tile utilization, cells, spares and macros over the core | 53% | 53.2% at the floorplan (55.5% routed) | 53.0% (55.7% routed) | | | own script |
| Longest register-to-spare distance, placed | tile 25 um, spine 40 um | 21.1 um | no spares | 37.0 um | no spares | own script |
| Spare cells, apart from the synthesized cells | | 288 | 0 | 288 (spine), 1,440 (all levels) | 0 | own script |
| Die area | tile <= 16,063 um2, quad <= 82,913 um2 | 16,062 um2 | 16,062 um2 | 82,913 um2 | 82,913 um2 | sign-off goals |
| Cells, synthesized | about 119,000 in all | 26,090 | 26,090 | 119,382 (all levels; spine 15,072) | 118,953 (spine 14,643) | sign-off size, levels |
| DRC, LVS, routing, antennas | clean | pass | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants killed at a release (main bench), all and control logic | the limits' bars | 93.3%, 95.0% | 93.3%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off mutants |

Figures that rest on the SRAMs' typical-only models are estimates. CI
passed its 11 checks in 13 min 11 s in a clean clone with an empty HOME on
an idle machine (run ci-2.1-b, `runs/release.rst`).

## Earlier releases

Tags are not carried with the history, so each release is named by its
commit: release 1.0 is 6cd26af (its layouts come from the design, flow and
constraints of 0609103), release 1.1 is 20227ac, release 1.2's figures
come from 75a0ef9, and release 2.0's from 0e3277d. An earlier release still
builds from its commit with

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

but its sign-off's lock check now compares with the grade's locked files
(the 833 ps limits, and for releases 1.0 and 1.1 the testbench) and fails
there, while every other check uses the limits of that commit.

Release 1.1 added round toward zero as an ECO on release 1.0's routed quad,
with its RTL, model and testbench changes as patches applied to a copy, so
its build makes release 1.0's quad first and then the ECO on it
(`runs/eco_rounding.rst`). Release 1.2 has the same function built from the
RTL.

## Open items

Nothing stands in `signoff/pending`. These are weak points, not misses:

* `scan_en` is now timed in the shift mode, to one core cycle from the quad
  pin to every scan enable and gate test enable, but hold from it is not
  checked and its edges are not timed against running clocks. Both rest on
  the tester changing `scan_en` only while the shift clocks are stopped,
  which the integration notes state and the scan shift simulation asserts.
  The functional mode still holds it at 0.
* Sign-off's crossing check holds `scan_en` at 0 in every mode, so it never
  searches a path through a scan mux. That a chain passes each
  synchronizer's first stage straight to its second rests on the project's
  scan chain check alone (`doc/test_plan.rst`, Not covered).
* The quad's route is tight at the north-east tile's corner, where the
  spine's wires turn into the north bar: each new quad netlist has moved a
  track or two of overflow between M2, M4, M5 and M6 there, and the
  adjustments were eased for release 2.1 (`runs/release_2_1.rst`).
* The tile's SLVT share rose from 9.0% to 15.8% (limit 35%), 14.5% over all
  levels. The rise comes from the repair at global route, which aims 25 ps
  past zero and swapped 3,253 cells to a lower threshold against 2,206 in
  release 2.0 (the stage logs); why more endpoints sat inside that aim is
  not read.
* The flat hold margin at FF fell from +15.0 to +12.5 ps, on `scan_in[7]`
  into a ring synchronizer's first stage, which now sits in a chain. It
  rests on the budget's minimum input delay of 0 at that pin, as the input
  ports' hold does (+15.7 ps at FF on `stream_valid` in sign-off). The
  integration notes say what the chip must hold at those pins.
* The quad carries 12 spare clusters, not the plan's 10, because the result
  registers spread along the whole north bar and the channel holds
  normalizer and result-merge registers. Spare registers are free for the
  tree builder, which moves their clock pins, so only the other spares and
  the tie nets are kept from repair.
* The base-layer digest shows that a rebuild matches the released layout,
  not that it matches a mask set; it is as good as the release run that
  wrote it.
* The spine's `clk` reference arrives 21.7 ps earlier at SS than in release
  2.0, so a chip balanced to release 2.0's views must balance its tree
  again (`doc/integration.rst`).
* Sign-off's RTL check of the tile is not a full proof: 7 of 16,966 compare
  points, six segment-membership registers of the adder tree that the RTL
  holds at zero (`u_adder_tree.member7[k][i]` with k > i) and
  `u_adder_tree.partial_carry8[3][27]`, rest on 20,000 random cycles. The
  quad's RTL check is a full proof (`doc/test_plan.rst`, Equivalence points
  on random cycles).
* The mode-change window is checked in simulation at the registers. The
  simulators have no setup window, so the core-side write at the fourth
  edge is never seen, and the window at the pins, one edge wider, rests on
  the clock insertion figures. The bench widens the window by one edge for
  a write taken where a `ring_clk` edge meets a `clk` edge, which no run
  has met. A sweep across the crossings at a ring-to-core ratio of about 12
  is not run (`doc/test_plan.rst`, Not covered).
* The release runs count mutants against the main bench alone. The probe
  benches (`tb/dpe_quad_probe_tb.sv`, and `tb/dpe_tile_probe_tb.sv` for the
  tile's own check) kill the remaining gate-enable, stray-lane and `p_live`
  mutants; their kills count only outside a release. No draw put a mutant
  in the saturation logic; three hand-made ones are recorded in
  `runs/mutants_1_2.rst`. The survivors are argued in `doc/test_plan.rst`.
* Power, drop and every path through an SRAM rest on the SRAMs'
  typical-only models and are estimates. Sign-off's SRAM power a tile adds
  the limits' SRAM estimate on top of the view's own power; we plan
  26.2 mW a tile at 1,200 MHz (`doc/integration.rst`). Idle power rose
  from 1.5% to 1.8% of full load; the spine's spare registers are clocked
  while idle, and the rest of the rise is not read.
* ASAP7 has no sign-off DRC deck beyond the flow's; sign-off samples windows
  of the die (36 of 169 in the tile, 174 of 870 in the quad), and its LVS
  traces metal to the cells' pins without extracting devices.
* The bump pattern assumes a rule of 20 um pads at least 40 um apart, which
  the chip must offer (`doc/integration.rst`).
* Setup moves by 20 to 30 ps from one netlist to the next, so the tile's
  repair aims 25 ps past zero and the quad's 20 ps.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the SRAM simulation models |
| `tb/`, `tests/` | the quad testbench, the probe bench, the project's own check benches and their test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, placement, clock tree, routing, ECO and view scripts, per level in `flow/dpe_tile/` and `flow/dpe_quad/` |
| `tools/` | the bindings to the synthesis, place-and-route, simulation and equivalence programs (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits, the open items and the released base-layer digests |
| `scripts/` | the project's own checks and the hand-off scripts |
| `runs/` | the run table and run records |
| `doc/` | specification, interface, timing budgets, integration notes, review table, test plan |

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model's own test, the sign-off command's lock, design, bench,
coverage and mutant checks on the quad, the lock, design and bench checks on
the tile, the tile's flow through placement (which fails on an unconstrained endpoint, an
unmatched constraint, an illegal macro or an unconnected supply) with the
equivalence proof of its netlist, the early sign-off runs on both levels,
and the floorplan check of both placed levels with its register-to-spare
distance.

    make layout      # both levels to GDS, with the tile's abstract and views
    make handoff     # the hand-off set of both levels in build/handoff, with its reports and manifest
    make signoff     # everything from a clean checkout, the sign-off command and the own checks
    make checks      # the own checks alone; make checks-fail shows each failing on a bad input
    make check-base-digest   # the routed levels against the committed base-layer digests
    make base-digests        # write those digests from the routed levels (once, at a release)

Builds go to `build/`. The flow stages are synthesis, floorplan, scan
stitch, global placement, placement, clock trees, global route, detailed
route, ECO (`flow/eco.tcl` with each block's `flow/BLOCK/eco.tcl`) and
finish, each saved as its own database; each stage runs again only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (version 1.6d), whose SIGNOFF PASS is
the sign-off, OpenROAD, OpenSTA, KLayout, Verilator and the four programs
named in `tools/README.rst`, which says which step each one runs.
