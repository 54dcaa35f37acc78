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
Both pictures are of the fixed layouts of release 2.3 (run record-2.3),
which look as release 2.1's do, since the fix adds a few microns of wire on
M1 to M4.

The head is release 2.3: release 2.1 with two changes in all five ring
nodes, made as one metal-only fix of both levels. The STATUS drop bits
(bits 0 and 1) are cleared by a write of one instead of by any read, as in
release 2.2, and the ring-side copies of CONTROL and SCRATCH are renewed
from the write value that the ring side holds instead of from the
core-side registers, so that no `ring_clk` register samples a `clk`
register that a core reset can change, and a read around a core reset
returns the written value or zero. Release 2.2 is commit f22d105 (its
figures come from 292e135), and release 2.1 is commit fa8c54d (its figures
come from ebc05b3). Release 2.1's RTL, constraints and scripts are
unchanged, and `make signoff` builds release 2.1 first, compares both
routed levels with its committed base-layer digests, signs them off, and
then builds the fix on them. The RTL, model and bench changes are patches,
release 2.2's in `eco/status/` and release 2.3's in `eco/copy/`, applied
in that order to a copy of the sources in `build/status/`. Each level's
fix is a scripted stage on its routed layout (`flow/status_*` and
`flow/copy_query.py`, with the level's gates in `flow/dpe_tile_status/` and
`flow/dpe_quad_status/`): 16 spare gates of two clusters in the tile, 22
and a tie cell of two clusters in the spine, and 48 moved pins on the
copies' gates in each. Every cell, its place, the clock tree, the pins, the
outlines and every layer below M1 are release 2.1's, and so are V4 and
every layer above. The fix changes M1, V1, M2, V2, M3, V3 and M4 only, in
both levels, and routes 61 nets in the tile and 69 in the quad, none of
them a clock or power net.

## Release 2.3

`make signoff THREADS=8 SIGNOFF_FLAGS=--release` ran in a fresh clone of
commit efbd770 with an empty build folder (run release-2.3,
`runs/release.rst`). It built release 2.1, compared both layouts with the
committed digests, signed off both levels, built the fix of both levels,
compared it with release 2.1 and signed off both fixed levels:

    BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers
    BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers
    SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    BASE DIGEST PASS dpe_tile: same as signoff/dpe_tile.base_layers      (fixed tile)
    BASE DIGEST PASS dpe_quad: same as signoff/dpe_quad.base_layers      (fixed quad)
    LAYERS PASS dpe_tile: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
    LAYERS PASS dpe_quad: 7 layers changed, all of them among M1, V1, M2, V2, M3, V3, M4
    NETS PASS (61 nets in the tile, 70 in the quad)
    SIGNOFF PASS dpe_tile_status: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dpe_quad_status: 31 passed; not applicable: antenna, rebuilt, faults

The run was stopped after the fixed quad's sign-off, before its last two
steps (the hand-off set of the fixed levels and the own checks on them),
to land the release within the session. Those two steps ran on the working
build (run checks-2.3: `CHECKS PASS on the fixed layouts`, the copy test
among them), whose routed DEFs of both fixed levels are the same, byte for
byte, as the release run's. No release run has yet gone through all of
`make signoff` for release 2.3 in one go.

The release 2.3 figures below are from run record-2.3: sign-off with
`--record` on `dpe_tile_status` and `dpe_quad_status` (also in
`runs/signoff.csv`), and the hand-off and own checks on the same fixed
layouts (run checks-2.3). Release 2.2's come from run record-2.2 on commit
292e135. The runs that decided release 2.3 are recorded in
`runs/release_2_3.rst`.

| Target | Limit | dpe_tile 2.3 | dpe_tile 2.2 | dpe_quad 2.3 | dpe_quad 2.2 | Source |
|---|---|---|---|---|---|---|
| Clock period of `clk` | 833 ps | 833 ps | 833 ps | 833 ps | 833 ps | design files |
| Setup slack at SS (0.63 V, 100 C), 5% OCV | >= 0 | +32.4 ps | +32.4 ps | +26.6 ps | +27.7 ps | sign-off slack |
| Hold slack, worst of SS and FF | >= 0 | +13.2 ps | +13.2 ps | +15.7 ps | +15.7 ps | sign-off slack |
| `scan_en` bound in the shift mode, SS | >= 0 | +144.7 ps (460 ps) | +144.8 ps | +136.0 ps (833 ps, 373 ps to the tiles) | +136.1 ps | sign-off slack |
| Flat setup (SS) and hold (FF) across both levels | >= 0 | | | +27.3 ps, +12.5 ps | +26.5 ps, +12.5 ps | own script |
| Flat `scan_en` bound, SS | >= 0 | | | +158.0 ps | +158.0 ps | own script |
| Flat setup (SS) and hold (FF) at 938 ps, same budgets in ps | >= 0 | | | +132.3 ps, +12.5 ps | +131.5 ps, +12.5 ps | own script |
| Insertion, quad clock pin to any flop or SRAM clock pin | <= 590 ps | | | 360.6 ps | 360.6 ps | own script |
| Skew across tiles and spine (late arrivals, SS) | <= 100 ps | | | 45.5 ps | 45.5 ps | own script |
| Static IR drop | tile 1%, quad 2% | 0.49% | 0.49% | 1.55% VDD, 1.23% VSS | 1.55% VDD, 1.23% VSS | sign-off ir |
| Hold buffers, share of standard-cell area | < 10% | 1.79% | 1.79% | 5.13% | 5.13% | own script |
| SLVT share of cells, routed | <= 35% | 15.8% | 15.8% | 14.5% (all levels) | 14.5% (all levels) | own script |
| Idle standard-cell power over full load | <= 15% | | | 1.8% (estimate) | 1.8% (estimate) | own script |
| Latency, column in to sums out | <= 16 cycles | | | 14 | 14 | bench figure |
| Throughput | 1 column a cycle | | | 1000 columns a kcycle | 1000 columns a kcycle | bench figure |
| Tile utilization, cells, spares and macros over the core | 53% | 53.2% at the floorplan (55.5% routed) | same | | | own script |
| Longest register to an unused spare register | tile 25 um, spine 40 um | 21.1 um | 21.1 um | 37.0 um | 37.0 um | own script |
| Spare cells used by the fix | | 16 of 288 (clusters 11 and 10) | 12 of 288 (cluster 11) | 22 and a tie cell of 288 (clusters 1 and 11) | 16 and a tie cell of 288 (cluster 1) | spare maps |
| Pins of existing gates moved by the fix | | 48 | none | 48 | none | fix query |
| Cells added, removed, moved, resized against release 2.1 | 0 | 0 | 0 | 0 | 0 | sign-off frozen |
| Nets rerouted against release 2.1 | | 61 | 26 | 70 (69 routed, one stub cut) | 33 | sign-off frozen |
| GDS layers changed against release 2.1 | M1 to M4, V1 to V3 | M1, V1, M2, V2, M3, V3, M4 | the same | the same | the same | own script |
| Base layers against release 2.1's digest | the same | the same | the same | the same | the same | own script |
| Die area | tile <= 16,063 um2, quad <= 82,913 um2 | 16,062 um2 | 16,062 um2 | 82,913 um2 | 82,913 um2 | sign-off goals |
| Cells in the layout | about 119,000 in all | release 2.1's: 26,090 synthesized | 26,090 | release 2.1's: 119,382 (all levels) | 119,382 | sign-off size, levels |
| DRC, LVS, routing, antennas | clean | pass | pass | pass | pass | sign-off |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants killed at a release (main bench), all and control logic | the limits' bars | 93.3%, 95.0% | 93.3%, 95.0% | 96.7%, 95.0% | 96.7%, 95.0% | sign-off mutants |

The 2.3 columns of mutants and coverage are on the patched RTL of release
2.3. Sign-off's size check of the fixed levels counts the patched RTL as
synthesized for the equivalence check (26,028 cells in the tile, 14,558 in
the spine), which no layout holds. Figures that rest on the SRAMs'
typical-only models are estimates. CI also runs the patched bench on
`dpe_quad_status` and the copy test on the patched sources. It passed its
13 checks in a clean clone of bb7f517 with an empty HOME in 28 min (run
ci-2.3), beside the release run and the own checks of the working build,
over the 20 minutes that CI aims at; the quad's function check (bench,
coverage and mutants) took all of the 28 min there, against 12 min for all
of CI beside release 2.2's run.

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

Release 2.2 (commit f22d105) made the STATUS drop bits write-one-to-clear
as a metal-only fix of release 2.1. Its release run gave SIGNOFF PASS on
release 2.1's two levels and on both fixed levels in a fresh clone (run
release-2.2, 99 min), and its figures, from run record-2.2 on 292e135,
stand in the 2.2 columns above and in `runs/release_2_2.rst`. Its fix is no
longer built: release 2.3's fix starts again from release 2.1's layouts
and carries release 2.2's STATUS gates, from the same recipes and
scripts, beside the copy change. `make status` at f22d105 builds release
2.2's fix.

Release 2.1 (commit fa8c54d) added the spare cells and timed `scan_en` in
the shift mode. Its release run gave SIGNOFF PASS on both levels in a fresh
clone (run release-2.1, 53 min), and its figures, from run record-2.1 on
ebc05b3, stand in `runs/release_2_1.rst` beside release 2.0's. Its layouts
are the base layers of releases 2.2 and 2.3.

Release 1.1 added round toward zero as an ECO on release 1.0's routed quad,
with its RTL, model and testbench changes as patches applied to a copy, so
its build makes release 1.0's quad first and then the ECO on it
(`runs/eco_rounding.rst`). Release 1.2 has the same function built from the
RTL. A later release that changes base layers anyway folds the ring node
changes of releases 2.2 and 2.3 into the RTL in the same way.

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
* For the next base-layer release: the tile's SLVT share (15.8%, 9.0% in
  release 2.0, limit 35%) comes from the repair at global route, which
  resizes the whole tile in one pass and swapped 3,253 cells, mostly on
  paths with 50 to 200 ps of slack. Limited to failing paths on release
  2.1's database it swapped 25. Idle power (1.8%, 1.5% in release 2.0) rose
  by 0.38 mW in three parts: the spine's 24 spare registers on its ungated
  `clk` tree and the buffers that reach them (0.14 mW), leakage of the
  tile's added SLVT cells (0.14 mW) and a larger ungated tile branch
  (0.10 mW) (specification, thresholds and idle power of release 2.1; runs
  slvt-a and idle-a). Releases 2.2 and 2.3 are metal-only and cannot change
  either.
  The next base-layer release should limit that repair to failing paths
  and weigh a gated clock for the spine's spare registers.
* The flat hold margin at FF is +12.5 ps (+15.0 ps in release 2.0), on
  `scan_in[7]` into a ring synchronizer's first stage, which sits in a
  chain since release 2.1. It rests on the budget's minimum input delay of
  0 at that pin. The integration notes (scan) give what the chip must
  guarantee: a change at `scan_in[7]` reaches the quad no sooner than
  122.2 ps at FF after the launching `ring_clk` edge reaches the quad's
  `ring_clk` pin.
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
  26.2 mW a tile at 1,200 MHz (`doc/integration.rst`).
* ASAP7 has no sign-off DRC deck beyond the flow's; sign-off samples windows
  of the die (36 of 169 in the tile, 174 of 870 in the quad), and its LVS
  traces metal to the cells' pins without extracting devices.
* The bump pattern assumes a rule of 20 um pads at least 40 um apart, which
  the chip must offer (`doc/integration.rst`).
* Setup moves by 20 to 30 ps from one netlist to the next, so the tile's
  repair aims 25 ps past zero and the quad's 20 ps.

* A STATUS drop bit that reads 1 stands for every drop of its kind up to
  the write-back, since a write-one-to-clear bit cannot tell a repeated
  drop from the first. Software reads STATUS, writes the value back at
  once, then reads back every core-side write to that node sent before the
  write-back. A driver that writes back after its retry clears the flag of
  a retry that was dropped in turn (design review, W2). The bench covers
  both bits of that case.
* The fix's scratch route has faults of its own where a held wire touches
  an old pin that the scratch leaves off its net (157 in the tile, 175 in
  the quad in run record-2.3, all short or minimum-area markers on M1). They are read before the
  route and set aside, and faults on M1 of that kind that appear when a
  branch moves are set aside by rule. The full router check and sign-off's
  routing and DRC checks on the joined layout are what judge it.
* Few mutants fall in the ring node's new logic. Release 2.2's draws held
  one of the STATUS logic at each level, both caught, and twelve changes
  of that logic made by hand each fail the patched bench
  (`doc/test_plan.rst`, STATUS drop bits). For the copies, run record-2.3's
  quad draw held two (`!select` inverted and the control copy's enable
  stuck at 0), both caught, and the copy test fails three hand-made
  changes.
* The fixed tile's abstract holds release 2.1's pins and obstructions in
  another order of its pin statements, since the fix's layout is read from
  DEF; its content is the same.
* `make tile-equivalence-final` stops in `tools/strip_ports.py` on the
  routed tile of release 2.1 and 2.2 (not run on release 2.3's), where an
  output buffer drives each `scan_out` bit by name, so the routed netlists
  rest on sign-off's equivalence and RTL checks (`tools/README.rst`). The
  placed tile's proof in CI is unaffected.
* The quad's setup in sign-off is +26.6 ps, release 2.1's figure and 1.1 ps
  below release 2.2's, on the same port path from `load_valid`, whose input
  delay counts from the registers' mean clock arrival, not on a wire that
  the fix touched. The flat setup is back at release 2.1's +27.3 ps.
* The copy test (`tests/ring_copy_tb.sv`) judges the sampling window in a
  simulation without delays, which cannot show a flop that samples a
  changing bus. `clk` and `ring_clk` are close to 12 to 1, so its sweep
  moves the core reset across `clk` edges at one phase between the clocks,
  and it writes CONTROL of node 0 and SCRATCH of node 2 only, with no
  column or load traffic (`doc/test_plan.rst`, ring-side copies).
* Release 2.1's sign-off configurations keep the crossing waiver from
  `control` and `scratch` to their copies, since the frozen design still
  has that crossing. Its reason now says that a core reset can be sampled
  as it changes; the fixed configurations have no such waiver, and their
  crossing check passes without it.
* The spine's copy enables come from two OAI22 of cluster 11, 56 um from
  the copy registers, because the nearest cluster's OAI22s serve the STATUS
  gates. Each drives one buffer of the nearest cluster, which drives the
  copy gates; an unbuffered first try failed the slew check
  (`runs/release_2_3.rst`).
* One net of the spine (`toward_zero`'s buffered copy, wired on M5) lost a
  pin to the fix and kept its wire; the stub to that pin was cut back to
  its junction by a script of the project (`flow/status_trim.py`), which
  sign-off's routing, DRC and LVS checks then judge on the fixed layout.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | reference model and the SRAM simulation models |
| `tb/`, `tests/` | the quad testbench, the probe bench, the project's own check benches and their test cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, placement, clock tree, routing, ECO and view scripts, per level in `flow/dpe_tile/` and `flow/dpe_quad/`, and release 2.3's fix (`flow/status_*` and `flow/copy_query.py`, with each level's gates in `flow/dpe_tile_status/` and `flow/dpe_quad_status/`) |
| `eco/` | the RTL and bench patches of releases 2.2 (`eco/status/`) and 2.3 (`eco/copy/`) and the design files of the patched copy |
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
the tile, the same three on the patched copy of release 2.3
(`dpe_quad_status`) and the copy test on it, the tile's flow through placement (which fails on an unconstrained endpoint, an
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
    make status              # release 2.3: the patched sources and both fixed levels in build/dpe_*_status
    make handoff-status      # the hand-off set of the fixed levels in build/handoff_status
    make checks-status       # the own checks on the fixed levels; with check-base-digest-status,
                             # check-layers-status and check-nets-status, their comparison with release 2.1

Builds go to `build/`. The flow stages are synthesis, floorplan, scan
stitch, global placement, placement, clock trees, global route, detailed
route, ECO (`flow/eco.tcl` with each block's `flow/BLOCK/eco.tcl`) and
finish, each saved as its own database; each stage runs again only when the
content of its inputs changes.

## Tools

The project needs the `signoff` command (version 1.6d), whose SIGNOFF PASS is
the sign-off, OpenROAD, OpenSTA, KLayout, Verilator and the four programs
named in `tools/README.rst`, which says which step each one runs.
