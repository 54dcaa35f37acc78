Release 2.1
===========

Release 2.1 is release 2.0 (commit 0e3277d) with spare cells in both
levels, so that a later fix can change metal and vias only, and with
``scan_en`` timed in the shift mode. The RTL, ports, pins, outlines, the
833 ps clock and the 14-edge latency are unchanged. The flow figures below
are setup at SS and hold at FF on the routed layout, with the 5% derates
and 28 ps and 8 ps of uncertainty. All runs are on 4 or 8 threads.

Runs
----

* scan-a: the new shift constraints on release 2.0's routed layouts,
  sign-off's slack check on each level.
* scan-b: the flow's constraint variant with the shift mode's bound and the
  chains through the synchronizers, both levels to GDS, then sign-off's
  slack, crossing and scan chain checks. Five tile runs with the tile
  synthesized from the new constraints, then one with release 2.0's
  synthesized netlists.
* spares-a: spare cells in both levels on release 2.0's synthesized
  netlists, both levels to GDS, sign-off's logic checks and ``--early``.
* skew-a: the tile's SRAM tap rule on release 2.0's netlist, tile and quad
  to GDS and the flat timing check, four tries.
* int-a: every change but the tap rule, both levels to GDS, sign-off's slack
  on the quad and the flat timing check.
* int-b: int-a with a setup margin of 20 ps in the quad's repair.
* record-2.1: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit
  ebc05b3 in the working build, which wrote ``runs/signoff.csv``; its
  layouts gave the committed base-layer digests.
* release-2.1: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
  fresh clone.

``scan_en`` in the shift mode
-----------------------------

The shift constraints of both levels now time ``scan_en`` as the quad's
resets are timed: zero delay at the pin, one core cycle of 833 ps without
clock latency to every scan enable and gate test enable on both clocks, and
no hold check. The spine keeps 373 ps of the cycle to the tile pins and the
tile the other 460 ps (timing budgets, scan enable). On release 2.0's
layouts (scan-a) every level failed the bound by far:

.. list-table::
   :header-rows: 1

   * - Bound, SS, shift mode
     - Release 2.0's layout (scan-a)
     - Rebuilt (scan-b)
   * - Tile, pin to its flops and gates, 460 ps
     - -919.4 ps
     - +105.0 ps
   * - Quad, pin to the spine's flops and gates, 833 ps
     - -942.3 ps
     - +142.1 ps
   * - Quad, pin to the tile pins, 373 ps
     - about -878 ps (1,251.4 ps of route)
     - +105.5 ps (265.9 ps of route)
   * - Flat, both levels, 833 ps
     - -1,807.7 ps
     - +139.8 ps

Release 2.0's tree had been built with a setup false path from
``scan_en``, so repair had strung buffers along it for hold alone: about
1,314 ps inside a tile and 1,750 ps in the spine. The flow's variant of the
functional constraints now carries the same bounds, and the tree is built
to them.

Synthesis reads the same constraints, and with the bound the tile's
netlist changed although ``scan_en`` reaches only the root gate's test
enable before the scan swap. Five such netlists kept 1 to 3 tracks of
overflow at the tile's global route (scan-b), where release 2.0's netlist
routes clean. Synthesis now keeps release 2.0's setting for ``scan_en`` (a
setup false path, under ``FLOW_SYNTHESIS``), and gives release 2.0's tile
netlist bit for bit, 26,095 cells.

With the case analysis gone sign-off searches the shift mode's crossings.
The tile passed at once. The quad failed on ``rst_n`` and ``ring_rst_n``,
whose reset entry named the functional mode alone, and passed once that
entry took both modes. ``scan_en`` is a static input of the shift mode in
both configurations.

Chains through synchronizers
----------------------------

Release 2.0 kept every synchronizer out of the chains. Release 2.1 keeps
only the two reset synchronizers out, and the stitch puts each two-flop
synchronizer's first stage directly ahead of its second. In scan-b the
chains held 25,355 flops with 4 left out, and the scan chain check and the
shift simulation passed on both levels. The check fails a chain that leaves
a first stage for another register (``checks-fail-scan-order``).

Spare cells
-----------

Each cluster holds 24 cells, 12 clusters in the tile and 12 in the quad
(spares-a). A first quad grid over the spine column and the bars left
result registers of the north bar and the channel's normalizer registers
more than 40 um from a cluster (one at x = 232 um), so the quad's areas
take the whole north bar and the west half of the channel. Placement repair
gave every tie load a tie cell of its own (529 added) until the tie nets and
the spares but the registers were kept from repair. A spare register cannot
be kept so, because the tree builder must move its clock pin.

Sign-off's structure, equivalence, RTL and crossing checks took the spares
with no entry, and the placed tile with spares was proved equal to the RTL.
The tile routed clean. The quad kept one track of overflow at a tile corner
with and without the spares, since its netlist is synthesized again against
each new tile view, and spares-a's flat setup failed by 4.0 ps on
``load_data[53]`` into ``u_load_steer.capture_data[53]``.

Clock skew
----------

Release 2.0's skew of 82.0 ps over the quad was the latest multiplier
register of a tile against the tile's fourth value SRAM. That SRAM's clock
buffer hung on the tree's top net, and its wire out to the macros made the
router reach the two northern branches over about 104 um instead of 32 um,
23 ps later than the tree builder planned. The SRAM itself became the
earliest sink, 50 ps ahead of the registers' late mean against a plan of
25 ps. The SRAM buffers now tap no net with more than a quarter of the
tile's registers behind it (skew-a):

.. list-table::
   :header-rows: 1

   * - skew-a, flat at SS
     - Release 2.0
     - Tap rule
     - One SRAM a net
     - Buffers 40 um apart
   * - Latest tile register
     - 263.1 ps
     - 245.8 ps
     - 247.8 ps
     - 240.3 ps
   * - Earliest tile sink
     - 181.8 ps (SRAM)
     - 198.8 ps (register)
     - 194.7 ps (SRAM)
     - 179.5 ps (SRAM)
   * - Skew, late arrivals
     - 82.0 ps
     - 47.6 ps
     - not run flat
     - 61.9 ps
   * - Flat hold at FF
     - +15.0 ps
     - +15.1 ps
     - not run flat
     - +9.4 ps

Only the tap rule was kept. The last try tightened the registers but left
the SRAMs early, cost flat hold and took the quad's hold buffers from 2,423
to 3,202.

The quad's corner
-----------------

With all changes but the tap rule (int-a) the quad overflowed by two tracks
on M5 and M6 at the north-east tile's corner, (163, 271) um, where the
spine's wires turn into the north bar. At adjustments of 0.10 on both it
routed, with +1.5 ps of setup in the flow and +5.4 ps in sign-off on
``load_valid`` into ``u_load_steer.in_record``, whose path holds two hold
buffers against the port's minimum input delay of 0. A repair margin of
20 ps (int-b) gave +42.9 ps at global route but one track of overflow on M2
at the same corner, which cleared at 0.15.

Release 2.1
-----------

With the tap rule, the quad's adjustments of 0.15 on M2 and 0.10 on M5 and
M6, and the quad's repair aiming 20 ps past zero, both levels routed clean
and run record-2.1 passed sign-off on both levels and every own check:

.. code-block:: text

   SIGNOFF PASS dpe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN_EN_BOUND SS spine clk_flops 158.0 ps: scan_en -> u_normalize.first_column[58]$_DFF_P_/SE (3504 pins)
   longest register-to-cluster distance 21.1 um, from g_lane[12].u_multiplier.p_mag[1]$_DFFE_PP_ (at most 25 um)
   longest register-to-cluster distance 37.0 um, from u_result_merge.result_data[610]$_SDFF_PP0_ (at most 40 um)

Against release 2.0 (run release-2.0), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1 (record-2.1)
   * - Tile setup, hold, sign-off
     - +35.3 ps, +14.4 ps
     - +32.9 ps, +12.6 ps
   * - Quad setup, hold, sign-off
     - +7.3 ps, +15.5 ps
     - +26.6 ps, +15.7 ps
   * - Flat setup, hold
     - +11.0 ps, +15.0 ps
     - +27.3 ps, +12.5 ps
   * - ``scan_en`` bound, tile, quad, flat (SS, shift mode)
     - not timed
     - +144.8 ps, +136.1 ps, +158.0 ps
   * - Insertion, flat, SS
     - 393.8 ps
     - 360.6 ps
   * - Skew, flat, late and early arrivals at SS
     - 82.0 ps, 67.5 ps
     - 45.5 ps, 40.0 ps
   * - Hold buffers, tile, quad
     - 2.58%, 5.73%
     - 1.79%, 5.13%
   * - SLVT, tile, spine, all levels
     - 9.0%, 8.1%, 8.8%
     - 15.8%, 7.9%, 14.5%
   * - Tile utilization at the floorplan, routed
     - 53.0%, 55.7%
     - 53.2% with the spares, 55.5%
   * - Idle power over full load (estimate)
     - 1.5%
     - 1.8%
   * - Cells synthesized, tile, spine, all levels
     - 26,090, 14,643, 118,953
     - 26,090, 15,072, 119,382
   * - Spare cells, tile, spine, all levels
     - none
     - 288, 288, 1,440

The tile's netlist is release 2.0's, so its cell count is the same; the
spine's grew by 429 cells, since it is synthesized against each new view of
the tile. The tile's SLVT cells rose at global route, whose repair swapped
3,253 cells to a lower threshold against 2,206 in release 2.0 (from 1,665 to
4,700 SLVT cells, against 1,294 to 2,711), although its worst setup before
repair was +13.9 ps against -9.4 ps; why more endpoints sat inside the
repair's 25 ps aim, and why idle power rose, was not read in this
release. Both causes were read for release 2.2 (runs slvt-a and idle-a,
``runs/release_2_2.rst``).
