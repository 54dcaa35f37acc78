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

![Routed quad: four tiles (abstracts) around the spine, south and north bars](doc/images/dpe_quad.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes are in [doc/integration.rst](doc/integration.rst).

## Status

Both levels give SIGNOFF PASS, and the project's own checks pass. The
figures below come from the build of commit 1bc0dd9 (both levels made from
the committed files by `make layout handoff`), read by `signoff run --record`
on each level and by `make checks`; the sign-off figures are also in
`runs/signoff.csv`. Figures that rest on the SRAMs' typical-only models are
estimates. `make signoff` from a clean checkout of commit 37cd726 gave
SIGNOFF PASS at both levels, every figure within the record, and the same
figures from the own checks (`runs/signoff_clean.rst`).

| Target | Limit | dpe_tile | dpe_quad | Source |
|---|---|---|---|---|
| Setup slack at SS, 0.63 V, 100 C, 5% OCV | >= 0 | +39.0 ps | +21.6 ps | signoff slack |
| Hold slack (worst of SS and FF) | >= 0 | +12.8 ps | +5.9 ps | signoff slack |
| Flat setup and hold across both levels, SS and FF | >= 0 | | setup +13.5 ps, hold +6.1 ps | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | 364.6 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | 61.8 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.40% | 1.27% | signoff ir |
| Hold buffers, share of standard-cell area | < 10% | 2.54% | 9.21% | own script |
| SLVT share of cells | <= 35% | 5.2% | 5.4% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | 1.3% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | 14 | bench figure |
| Throughput | 1 column a cycle | | 1000 columns a kcycle | bench figure |
| Tile utilization, cells and macros over the core | 53% | 55.7% (routed) | | own script |
| Cells, all levels, synthesized | about 119,000 | 25,853 | 117,982 | signoff size |
| DRC, LVS, routing, antennas | clean | pass | pass | signoff |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | signoff coverage |

The RTL is frozen as of commit ecf1481. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Weak points:

* The quad's hold margin is small: +5.9 ps at FF in sign-off and +6.1 ps flat,
  and its hold buffers take 9.21% of standard-cell area against the 10%
  limit.
* The mutant check passes, with survivors argued in `doc/test_plan.rst`.
* Power, drop and every path through an SRAM rest on the SRAMs' typical-only
  models and are estimates.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the SRAM simulation models |
| `tb/`, `tests/` | the quad testbench, the project's own check benches and their test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, placement, clock tree, routing and view scripts, per level in `flow/dpe_tile/` and `flow/dpe_quad/` |
| `tools/` | the bindings to the synthesis, place-and-route, simulation and equivalence programs (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `scripts/` | the project's own checks |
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
    make handoff     # GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff
    make signoff     # everything from a clean checkout, the sign-off command and the own checks

Builds go to `build/`. The flow takes about two minutes for both levels on 8
threads, and a whole sign-off run takes about 15 minutes for the tile and 21
for the quad.

## Tools

The project needs the `signoff` command (version 1.6d), whose SIGNOFF PASS is
the sign-off, OpenROAD, OpenSTA, KLayout, Verilator and the four programs
named in `tools/README.rst`, which says which step each one runs.
