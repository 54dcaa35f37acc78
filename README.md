# Tupiza-DPE

Tupiza-DPE is a quad of four hardened sparse dot-product tiles around a
vertical spine, in ASAP7 at 1,066 MHz (938 ps). Each tile holds up to 256
folds of a pruned stationary matrix in five SRAMs, each fold being 16 nonzero
INT8 or BF16 weights packed onto 16 lanes. Every cycle one streaming column of
16 elements enters at the south edge, all four tiles apply one fold to it,
and up to 16 FP32 or INT8 segment sums leave on a 640-bit port at the north
edge, 14 cycles later. That is 64 nonzero MACs a cycle. The quad owns its
clock from the pin to every tile and SRAM, and a 100 MHz register ring
threads the spine and the four tiles.

![Routed quad, 290 x 286 um: four tiles (abstracts) around the spine, south and north bars](doc/images/dpe_quad.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes are in [doc/integration.rst](doc/integration.rst), and the
routed tile is drawn in [doc/images/dpe_tile.png](doc/images/dpe_tile.png).

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its layouts are built from
the design, flow and constraints of commit 0609103; the commits after it
add records, documents, the layout pictures, Makefile comments and a change
to the project's utilization check, which now judges the tile at its
floorplan and reports the routed figure. None of them is an input of a
layout stage.

In a clean clone of 0609103, `make signoff THREADS=8 SIGNOFF_FLAGS="--release
--record"` built both levels and the hand-off set from the committed files
(45 minutes, with the flat timing and power checks passing), then stopped:
the sign-off command takes `--record` and `--release` only in runs of their
own. The sign-off runs and the other own checks then ran by hand in the same
clone, brought to d15e4fd with no layout stage redone (`runs/release.rst`):

    SIGNOFF PASS dpe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record)
    SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (--record)
    SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (--release)
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release)

and the project's own checks all passed. The figures below are from those
runs: the sign-off command's report of each level (also in
`runs/signoff.csv`), the project's own checks and the hand-off reports.
Figures that rest on the SRAMs' typical-only models are estimates.

| Target | Limit | dpe_tile | dpe_quad | Source |
|---|---|---|---|---|
| Setup slack at SS (0.63 V, 100 C), 5% OCV | >= 0 | +36.1 ps | +47.9 ps | sign-off slack |
| Hold slack, worst of SS and FF | >= 0 | +14.2 ps | +16.6 ps | sign-off slack |
| Flat setup (SS) and hold (FF) across both levels | >= 0 | | +33.5 ps, +15.0 ps | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | 358.2 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | 46.7 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.42% | 1.38% VDD, 1.11% VSS | sign-off ir |
| Hold buffers, share of standard-cell area | < 10% | 2.45% | 5.90% | own script |
| SLVT share of cells, routed | <= 35% | 7.3% | 5.4% (spine), 7.0% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | 1.5% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | 14 | bench figure |
| Throughput | 1 column a cycle | | 1000 columns a kcycle | bench figure |
| Tile utilization, cells and macros over the core | 53% | 52.9% at the floorplan (56.2% routed) | | own script |
| Die area | tile <= 16,063 um2, quad <= 82,913 um2 | 16,062 um2 | 82,913 um2 | sign-off goals |
| Cells, synthesized | about 119,000 in all | 25,963 | 118,357 (all levels) | sign-off size |
| DRC, LVS, routing, antennas | clean | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants killed, all and control logic | the limits' bars | 93.3%, 95.0% | 96.7%, 95.0% (main bench; 100% control with the probe bench) | sign-off mutants |

## Open items

Nothing stands in `signoff/pending` or `tb/pending`. These are weak points,
not misses:

* The release runs count mutants against the main bench alone. The probe
  bench (`tb/dpe_quad_probe_tb.sv`), which checks the tiles' clock gating
  and the SRAMs' weight image from inside the design, kills the gate-enable
  and stray-lane mutants; it runs as an extra bench, whose kills count only
  outside a release. The remaining survivors are argued in
  `doc/test_plan.rst`.
* Power, drop and every path through an SRAM rest on the SRAMs'
  typical-only models and are estimates. Sign-off puts a tile's SRAM power
  at 38.2 mW, the project's power check at 15.0 mW, from the same models.
* ASAP7 has no sign-off DRC deck beyond the flow's; sign-off samples windows
  of the die (36 of 169 in the tile, 174 of 870 in the quad), and its LVS
  traces metal to the cells' pins without extracting devices.
* The bump pattern assumes a rule of 20 um pads at least 40 um apart, which
  the chip must offer (`doc/integration.rst`).
* Setup moves by 20 to 30 ps from one netlist to the next; the tile's
  repair aims 25 ps past zero for that reason.
* The tile's sign-off configuration runs eleven of the bench's twelve runs
  and not the probe bench, so its own mutant check still lists `gate_en`
  stuck at 1, `offset < taken` and one lane's `p_live` as survivors;
  `reset_limits` and the probe bench run in the quad's sign-off, which
  simulates the tiles inside it.
* `make signoff` has not yet run in one go from a clean checkout with
  `--release`: the release build stopped at the flags and went on by hand,
  as above.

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
checks on the quad and the tile, the tile's flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal macro
or an unconnected supply) with the equivalence proof of its netlist, the
early sign-off runs on both levels, and the floorplan check.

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
