# Tupiza-DPE

Tupiza-DPE is a quad of four hardened sparse dot-product tiles around a
vertical spine, in ASAP7 at 1,066 MHz (938 ps). Each tile holds up to 256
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

The head is release 1.2, tagged `release-1.2`. It has release 1.1's
function, round toward zero included, built from the RTL, and both outlines
fixed at release 1.1's dimensions, which are the quad's slot in the chip.
The tile's utilization is measured at its floorplan against 53%.

## Release 1.2

`make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in one go in a fresh
clone of commit 75a0ef9 with an empty build folder (71 min,
`runs/release.rst`, run release-1.2). It synthesized and laid out both
levels, made the hand-off set with its reports, and then gave:

    SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and every own check passed. The commits after 75a0ef9 add documents and
records only. The release 1.2 figures below are from that run: the
sign-off command's report of each level (also in `runs/signoff.csv`), the
project's own checks and the hand-off reports. The release 1.1 figures are
from run release-1.1, whose quad was release 1.0's with the rounding mode
added as an ECO. The tile is the same in both.

| Target | Limit | dpe_tile (1.1 and 1.2) | dpe_quad 1.2 (RTL) | dpe_quad 1.1 (ECO) | Source |
|---|---|---|---|---|---|
| Setup slack at SS (0.63 V, 100 C), 5% OCV | >= 0 | +36.1 ps | +13.2 ps | +29.1 ps | sign-off slack |
| Hold slack, worst of SS and FF | >= 0 | +14.2 ps | +14.5 ps | +16.6 ps | sign-off slack |
| Flat setup (SS) and hold (FF) across both levels | >= 0 | | +14.5 ps, +14.3 ps | +22.9 ps, +15.0 ps | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | 358.2 ps | 358.3 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | 46.9 ps | 46.7 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.42% | 1.33% VDD, 1.08% VSS | 1.39% VDD, 1.15% VSS | sign-off ir |
| Hold buffers, share of standard-cell area | < 10% | 2.45% | 5.83% | 5.72% | own script |
| SLVT share of cells, routed | <= 35% | 7.3% | 6.4% (spine), 7.2% (all levels) | 7.1% (spine), 7.3% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | 1.4% (estimate) | 1.5% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | 14 | 14 | bench figure |
| Throughput | 1 column a cycle | | 1000 columns a kcycle | 1000 columns a kcycle | bench figure |
| Tile utilization, cells and macros over the core | 53% | 52.9% at the floorplan (56.2% routed) | | | own script |
| Die area | tile <= 16,063 um2, quad <= 82,913 um2 | 16,062 um2 | 82,913 um2 | 82,913 um2 | sign-off goals |
| Cells, synthesized | about 119,000 in all | 25,963 | 118,729 (all levels; spine 14,927) | 118,729 (all levels; the ECO added 997 cells to release 1.0's layout) | sign-off size, levels |
| DRC, LVS, routing, antennas | clean | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants killed at a release (main bench), all and control logic | the limits' bars | 93.3%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off mutants |

Figures that rest on the SRAMs' typical-only models are estimates. The
bench runs at 0.833 ns as well (`runs/bench_period.rst`), and the flat
report's clock-gate enable and `scan_en` paths at 938 ps are recorded for
the 1,200 MHz grade in `runs/gate_enables.rst`. A clean CI run is recorded
in `runs/release.rst`.

## Earlier releases

Release 1.0 is the commit tagged `release-1.0` (6cd26af), whose layouts come
from the design, flow and constraints of commit 0609103, and release 1.1 is
the commit tagged `release-1.1` (20227ac). Either is rebuilt from a clean
checkout of its tag with

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

Release 1.1 added round toward zero as an ECO on release 1.0's routed quad,
with its RTL, model and testbench changes as patches applied to a copy, so
its build makes release 1.0's quad first and then the ECO on it
(`runs/eco_rounding.rst`). Release 1.2 has the same function built from the
RTL.

## Open items

Nothing stands in `signoff/pending`. These are weak points, not misses:

* The quad's worst setup path, in its own sign-off and flat, is the enable
  of the spine's load capture gate, taken straight from the `load_first`
  pin with its 515 ps budget, behind a hold buffer, into a gate clocked
  early (`runs/gate_enables.rst`). No review row named it. At 833 ps it
  lacks about 90 ps, and release 2.0 must take that enable from a register.
* The spine's clock arrives about 20 ps later than in releases 1.0 and 1.1
  (reference pin 301.0 and 348.8 ps at SS, against 281.5 and 328.4 ps), so
  a chip balanced to release 1.1's views must balance its tree again
  (`doc/integration.rst`). The quad's balance step ended with the spine's
  latest register 9.9 ps after the tiles', above its 8 ps aim.
* The worst flat hold path, +14.3 ps at FF, now ends at a port register of
  the spine (`stream_data`), and rests on the port budget's minimum input
  delay of 0; in releases 1.0 and 1.1 it lay inside the tiles.
* Sign-off's RTL check of the tile is not a full proof: 7 of 16,966 compare
  points, six segment-membership registers of the adder tree that the RTL
  holds at zero (`u_adder_tree.member7[k][i]` with k > i) and
  `u_adder_tree.partial_carry8[3][27]`, rest on 20,000 random cycles. The
  quad's RTL check is a full proof (`doc/test_plan.rst`, Equivalence points
  on random cycles).
* The mode-change window is checked in simulation at the registers, where
  every switch fell between edges -9 and -8 at both periods. The simulators
  have no setup window, so the core-side write at the fourth edge is never
  seen, and the window at the pins, one edge wider, rests on the clock
  insertion figures. The bench widens the window by one edge for a write
  taken where a `ring_clk` edge meets a `clk` edge, which no run has met.
* At 0.833 ns only the two-state runs of the bench and both probe benches
  have been run (`runs/bench_period.rst`); gate-level runs, the four-state
  simulator and coverage have not.
* The release runs count mutants against the main bench alone. The probe
  benches (`tb/dpe_quad_probe_tb.sv`, and `tb/dpe_tile_probe_tb.sv` for the
  tile's own check) kill the remaining gate-enable, stray-lane and `p_live`
  mutants; their kills count only outside a release. No draw put a mutant
  in the saturation logic; three hand-made ones are recorded in
  `runs/mutants_1_2.rst`. The survivors are argued in `doc/test_plan.rst`.
* Power, drop and every path through an SRAM rest on the SRAMs'
  typical-only models and are estimates. Sign-off's 38.2 mW of SRAM power
  a tile adds the limits' SRAM estimate on top of the view's own power; we
  plan 23.3 mW a tile (`runs/sram_power.rst`).
* The power check's case of a counter fails for a second reason beside its
  planted one, since the timer ignores the activity of a flop whose D is
  its own QN; the SRAM case fails for its planted reason alone.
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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the quad, the lock, design and bench checks on the tile, the
tile's flow through placement (which fails on an unconstrained endpoint, an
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
