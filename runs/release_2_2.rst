Release 2.2
===========

Release 2.2 makes the STATUS drop bits (bits 0 and 1) write-one-to-clear in
every ring node, as a metal-only fix of release 2.1 (commit fa8c54d) in both
levels. The cells, their places, the clock tree, the pins, the outlines and
every base layer stay as release 2.1 made them, and so do V4 and every layer
above. Release 2.1's RTL, constraints and scripts are unchanged, and make
still rebuilds it first. Flow figures are setup at SS and hold at FF on the
routed layout. All runs are on 4 or 8 threads.

Runs
----

* fix-a: the tile's fix with every net whose pins changed routed anew in
  the scratch copy.
* fix-b: the tile's fix with branches from an old pin of each net that
  gains loads.
* fix-c: fix-b with the branch moved to the next pin of its net where the
  router left a fault on it.
* fix-d: the quad's fix, first try.
* fix-e: the quad's fix with the tie nets routed anew.
* logic-a, logic-b: sign-off's logic group on the fixed tile and quad.
* rest-a, rest-b: sign-off's rtl, layout, decks and timing groups on the
  fixed tile and quad.
* full-a: a whole sign-off of the fixed tile, before its record row existed.
* bench-a: the patched bench on the patched and on release 2.1's RTL, and
  the patched RTL's coverage and mutants (sign-off's function group).
* checks-2.2: the hand-off set and every own check on the fixed layouts of
  fix-c and fix-e (``make handoff-status checks-status``).
* slvt-a, idle-a: release 2.1's tile SLVT share and idle power, read
  against release 2.0 (specification, thresholds and idle power of release
  2.1).
* record-2.2: ``signoff run`` with ``--record`` on ``dpe_tile_status`` and
  ``dpe_quad_status`` in the working build, on the layouts of fix-c and
  fix-e, which wrote their rows in ``runs/signoff.csv``.
* release-2.2: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
  fresh clone.

The change
----------

The patched RTL (``eco/status/rtl.patch``) gives each sticky register the
next state ``~ring_rst & ((bit & ~(status write & data bit)) | drop)``,
where the status write is the data beat of a write to STATUS of the node.
The query (``flow/status_query.py``) reads the routed netlist and layout,
computes the logic function of every net in the cone of the two sticky
registers over its 16 sources (the node's registers and the ring input
ports) and takes, for each signal that the level's recipe reads, the net
with that function. It then simulates the recipe over all 65,536 source
states against the patched next state, and stops if they differ. Synthesis
had built the two levels' nodes differently. The tile has a net for a
write's data beat and for a dropped write to a busy crossing, the spine has
neither, so the tile takes 12 gates and the spine 16:

.. code-block:: text

   tile  sticky registers at (121.9, 118.9) um, nearest spare cluster 11 at 12.5 um
   tile  recipe next_busy: equal to the patched next state over 16 sources
   quad  sticky registers at (140.8, 104.6) um, nearest spare cluster 1 at 5.1 um
   quad  recipe next_reset: equal to the patched next state over 16 sources

The old next-state gates keep their inputs and lose their one load, the
used spares keep their names, and no cell is added, removed, moved or
resized. Sign-off's structure, equivalence (with the patched RTL as
synthesized), RTL and crossing checks passed on both levels without a new
entry (logic-a, logic-b).

Routing only the changed nets
-----------------------------

The router's incremental mode moves neighbouring wires and clock trunks, so
the route runs on a scratch copy in which every net whose pins did not
change is turned into a special net, its wire drawn again as special shapes
(32,692 nets and 583,920 shapes in the tile). Only the changed nets are
routed, on M2 to M4, and their wiring is joined back into the edited layout
(``flow/status_splice.py``).

In fix-a the nets that gain loads (the query's nets, which keep their old
loads) were routed anew like the others. The data-bit buffer nets
``net2339`` and ``net2340`` of the tile run on M5 from the input buffers at
the pins, and the new route dropped that M5 wire, which would change a
reused mask and leave the old M5 segment connected to nothing. A net that
gains loads now keeps its whole wire, held as special shapes of its own,
and is routed only from its old pin nearest the new loads to them (fix-b).
The router found no way into two of those pins (DRT-0073, on ``_29590_/A``
and ``_29435_/A1``), and the branch moves to the next pin in that case.

The scratch copy has faults of its own, since a held wire touches the old
pins that the scratch leaves off its net: 65 in the tile, all short or
minimum-area markers on M1. They are read before the route, and only faults
beyond them count. In fix-b the router left end-of-line faults on M2
between the branch of ``net2340`` and its neighbours at three pins in turn.
fix-c moves a branch with a fault left on it to the next pin, and
``net2340`` routed clean from its input buffer's output. The fixed tile
then had no router marker and no antenna fault in the full check.

In fix-d the quad stopped (ODB-0370): its recipe ties two OAI22 inputs high,
so the tie-high net of cluster 1 gains loads, and a tie cell may not be
taken off its net. Tie nets whose loads change are now routed anew with
what is left on them (fix-e). Five branches moved, four for faults and one
for a pin without access, and the quad routed clean. Each level's fix
takes 15 s (tile) to 60 s (quad) from its start.

.. list-table::
   :header-rows: 1

   * - Figure
     - dpe_tile
     - dpe_quad
   * - Spares used
     - 12 of cluster 11
     - 16 of cluster 1 and its tie-high cell
   * - Nets routed (frozen ``nets_rerouted``)
     - 26: 12 new, 10 with a branch, 4 anew
     - 33: 16 new, 13 with a branch, 4 anew
   * - Clock or power nets among them
     - none
     - none
   * - GDS layers that differ from release 2.1's
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4 (quad and tile cells)
   * - Shapes added, removed on M2 / M3 / M4
     - 177, 101 / 268, 66 / 153, 0
     - 920, 498 / 1,240, 309 / 657, 0
   * - Base-layer digest against release 2.1's
     - same
     - same

Record
------

Both fixed levels signed off in run record-2.2:

.. code-block:: text

   SIGNOFF PASS dpe_tile_status: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_quad_status: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check gave 0 cells added, removed, moved and resized on both
levels, with 26 and 33 nets rerouted. Mutants on the patched RTL, by the
main bench alone: tile 93.3% of all and 95.0% in control logic, quad 96.7%
and 95.0%. The quad's survivor is release 1.0's (``~core_reset_seen`` stuck
at 1 in ``accept``, which no port can show).

Against release 2.1 (run record-2.1), setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (record-2.1)
     - Release 2.2 (record-2.2, checks-2.2)
   * - Tile setup, hold, sign-off
     - +32.9 ps, +12.6 ps
     - +32.4 ps, +13.2 ps
   * - Quad setup, hold, sign-off
     - +26.6 ps, +15.7 ps
     - +27.7 ps, +15.7 ps
   * - Flat setup, hold
     - +27.3 ps, +12.5 ps
     - +26.5 ps, +12.5 ps
   * - Flat setup, hold, 938 ps bin
     - +132.3 ps, +12.5 ps
     - +131.5 ps, +12.5 ps
   * - Insertion, skew (late, SS)
     - 360.6 ps, 45.5 ps
     - 360.6 ps, 45.5 ps
   * - Hold buffers, tile and quad
     - 1.79%, 5.13%
     - 1.79%, 5.13%
   * - Idle power over full load
     - 1.8%
     - 1.8%
   * - Spares used
     - none
     - 12 in the tile, 16 and a tie cell in the spine
   * - Layers changed
     - none
     - M1 to M4 and V1 to V3 in both levels
   * - Nets rerouted
     - none
     - 26 in the tile, 33 in the quad

The flat setup moved 0.8 ps because the register that the spine's
``load_valid`` delay counts from moved from ``u_tile_sw`` to ``u_tile_ne``,
whose clock arrives 0.75 ps later; no wire of that path changed. In the
tile's sign-off the worst setup (``ld_valid`` into ``u_loader.ld_busy``)
lost 0.5 ps and the worst hold (``scan_in[4]`` into
``u_fetch.column1[239]``) gained 0.6 ps. Both are port paths, whose delays
count from the registers' mean clock arrival, and moved by about the same
amount in opposite senses, as a later reference would move them. That
reference was not read further.

Release run
-----------

Run release-2.2 (``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
fresh clone of 0ed309c, 5,949 s, exit 0) rebuilt release 2.1 and both fixes
to DEFs that are byte for byte those of record-2.2, gave SIGNOFF PASS on
``dpe_tile``, ``dpe_quad``, ``dpe_tile_status`` and ``dpe_quad_status``,
and passed both digest compares of the fixed layouts and every own check
on the base and the fixed layouts (``runs/release.rst``).
