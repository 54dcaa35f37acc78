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
Both pictures are of the layouts of run release-2.0.

The head is release 2.0: release 1.2's function, ports, pins, latency and
outlines, built from the RTL at 833 ps for the accelerator's 1,200 MHz memory
grade. The RTL differs from release 1.2 only in the enable of the spine's
load capture gate, which now comes from the registered `load_ready`, and the
functional constraints hold `scan_en` at 0. Both levels are signed off at
833 ps, and the same layouts meet 938 ps flat, so release 2.0 also serves the
1,066 MHz slot.

## Release 2.0

`make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in one go in a fresh
clone of commit 0e3277d with an empty build folder (48 min,
`runs/release.rst`, run release-2.0). It synthesized and laid out both
levels, made the hand-off set with its reports, and then gave:

    SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every own check passed. The commits after 0e3277d add documents and
records only. The release 2.0 figures below are from that run: the
sign-off command's report of each level (also in `runs/signoff.csv`), the
project's own checks and the hand-off reports. The release 1.2 figures are
from run release-1.2 at 938 ps, on commit 75a0ef9. The grade's runs and the
levers that closed it are recorded in `runs/grade_833.rst`.

| Target | Limit | dpe_tile 2.0 | dpe_tile 1.2 | dpe_quad 2.0 | dpe_quad 1.2 | Source |
|---|---|---|---|---|---|---|
| Clock period of `clk` | 833 ps (2.0), 938 ps (1.2) | 833 ps | 938 ps | 833 ps | 938 ps | design files |
| Setup slack at SS (0.63 V, 100 C), 5% OCV | >= 0 | +35.3 ps | +36.1 ps | +7.3 ps | +13.2 ps | sign-off slack |
| Hold slack, worst of SS and FF | >= 0 | +14.4 ps | +14.2 ps | +15.5 ps | +14.5 ps | sign-off slack |
| Flat setup (SS) and hold (FF) across both levels | >= 0 | | | +11.0 ps, +15.0 ps | +14.5 ps, +14.3 ps | own script |
| Flat setup (SS) and hold (FF) at 938 ps, same budgets in ps | >= 0 | | | +116.0 ps, +15.0 ps | (as above) | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | | 393.8 ps | 358.2 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | | 82.0 ps | 46.9 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.50% | 0.42% | 1.55% VDD, 1.27% VSS | 1.33% VDD, 1.08% VSS | sign-off ir |
| Hold buffers, share of standard-cell area | < 10% | 2.58% | 2.45% | 5.73% | 5.83% | own script |
| SLVT share of cells, routed | <= 35% | 9.0% | 7.3% | 8.1% (spine), 8.8% (all levels) | 6.4% (spine), 7.2% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | | 1.5% (estimate) | 1.4% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | | 14 | 14 | bench figure |
| Throughput | 1 column a cycle | | | 1000 columns a kcycle | 1000 columns a kcycle | bench figure |
| Tile utilization, cells and macros over the core | 53% | 53.0% at the floorplan (55.7% routed) | 52.9% (56.2% routed) | | | own script |
| Die area | tile <= 16,063 um2, quad <= 82,913 um2 | 16,062 um2 | 16,062 um2 | 82,913 um2 | 82,913 um2 | sign-off goals |
| Cells, synthesized | about 119,000 in all | 26,090 | 25,963 | 118,953 (all levels; spine 14,643) | 118,729 (spine 14,927) | sign-off size, levels |
| DRC, LVS, routing, antennas | clean | pass | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants killed at a release (main bench), all and control logic | the limits' bars | 93.3%, 95.0% | 93.3%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off mutants |

Figures that rest on the SRAMs' typical-only models are estimates. A clean
CI run is recorded in `runs/release.rst`.

## Earlier releases

Tags are not carried with the history, so each release is named by its
commit: release 1.0 is 6cd26af (its layouts come from the design, flow and
constraints of 0609103), release 1.1 is 20227ac, and release 1.2's figures
come from 75a0ef9. An earlier release still builds from its commit with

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

* The quad's setup margin at 833 ps is thin: +7.3 ps in sign-off and +11.0 ps
  flat, on the load port's paths into the south bar's registers (`load_last`
  into `u_load_steer.in_record`), which have the 318 ps that the load
  budget leaves of the period. The path carries a hold buffer and a buffer
  put in against the port's minimum input delay of 0.
* `scan_en` is timed in neither mode. The functional mode holds it at 0 and
  the shift mode at 1, so a change of `scan_en` is not timed against either
  clock; it must settle before the first shift or capture edge, with the
  clocks at the shift rate. Timing it in the shift mode was tried and
  dropped (`runs/grade_833.rst`).
* The clock skew over the quad rose to 82.0 ps at SS (46.9 ps at 938 ps in
  release 1.2), against the limit of 100 ps. The tiles' latest flops are
  multiplier registers, and the earliest sinks the tiles' fourth value SRAM
  (`doc/integration.rst`, clock).
* The spine's clock arrives 18.5 ps later at SS than in release 1.2, and
  `ring_clk` 47.1 ps later, so a chip balanced to release 1.2's views must
  balance its tree again (`doc/integration.rst`).
* The input ports' hold rests on the budget's minimum input delay of 0:
  +15.6 ps at FF on `stream_data` and +16.0 ps on `load_data` in sign-off.
  The integration notes say what the chip must hold at those pins.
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
  26.2 mW a tile at 1,200 MHz (`doc/integration.rst`).
* ASAP7 has no sign-off DRC deck beyond the flow's; sign-off samples windows
  of the die (36 of 169 in the tile, 174 of 870 in the quad), and its LVS
  traces metal to the cells' pins without extracting devices.
* The bump pattern assumes a rule of 20 um pads at least 40 um apart, which
  the chip must offer (`doc/integration.rst`).
* Setup moves by 20 to 30 ps from one netlist to the next; the tile's
  repair aims 25 ps past zero for that reason.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the SRAM simulation models |
| `tb/`, `tests/` | the quad testbench, the probe bench, the project's own check benches and their test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, placement, clock tree, routing, ECO and view scripts, per level in `flow/dpe_tile/` and `flow/dpe_quad/` |
| `tools/` | the bindings to the synthesis, place-and-route, simulation and equivalence programs (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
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
and the floorplan check.

    make layout      # both levels to GDS, with the tile's abstract and views
    make handoff     # the hand-off set of both levels in build/handoff, with its reports and manifest
    make signoff     # everything from a clean checkout, the sign-off command and the own checks
    make checks      # the own checks alone; make checks-fail shows each failing on a bad input

Builds go to `build/`. The flow stages are synthesis, floorplan, scan
stitch, global placement, placement, clock trees, global route, detailed
route, ECO (`flow/eco.tcl` with each block's `flow/BLOCK/eco.tcl`) and
finish, each saved as its own database; each stage runs again only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (version 1.6d), whose SIGNOFF PASS is
the sign-off, OpenROAD, OpenSTA, KLayout, Verilator and the four programs
named in `tools/README.rst`, which says which step each one runs.
