Quad power grid and static drop
===============================

The quad's first whole sign-off run failed static drop on both rails
against the quad's 2% share:

.. code-block:: text

   fail drop/VDD: 2.7697 % (at most 2), 19.4 mV at clkbuf_leaf_21__04288_ (167.184, 273.51)
   fail drop/VSS: 3.274 % (at most 2), 22.9 mV at u_tile_sw (117.559, 72.397)

Sign-off puts each tile's power (59.0 mW, about 84 mA a rail) on the tile
instance and spreads it over the tile's M6 pin straps, so all of a tile's
current passes through the V6 arrays where the quad's M7 straps cross those
pins. M7, M8 and M9 all read 0.401 ohm a square there, so a 1.6 um strap is
0.25 ohm a micron. The VSS solve was repeated on a copy of the failing layout
with one part of the path made ideal at a time:

.. list-table::
   :header-rows: 1

   * - Part made ideal
     - VSS drop
   * - none
     - 22.9 mV
   * - M8 and M9 mesh between the bumps
     - 7.65 mV
   * - M7 straps over the tiles
     - 16.4 mV
   * - V6, V7 and V8 arrays
     - 21.6 mV
   * - M7, M8 and M9 together
     - 4.9 mV

The west tiles dropped more than the east ones (22.9 against 15.4 mV)
because the VSS bump columns stand east of the die's centre.

Two tries followed. The first put a grid of each tile's own over the tiles in
place of the core's M7 straps, which left the number of V6 arrays as it was,
and was dropped after the flow (setup +70.8 ps, hold +9.4 ps) without a
sign-off run. The second (qfinal-5) keeps:

* M8 and M9 pairs every 7.2 um instead of 21.6, still 1.6 um wide, since the
  wide-metal spacing within a pair allows no more;
* M7 pairs every 5.4 um over each tile, in line with the core's pairs every
  10.8 um, so that every tile pin strap meets twice as many V6 arrays;
* the bumps as they were.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Setup (SS)
     - Hold (FF)
     - V6 / V7 / V8 arrays
   * - qfinal-4
     - 2.77%, 19.4 mV
     - 3.27%, 22.9 mV
     - +29.1 ps (flow)
     - +5.8 ps
     - 2,862 / 729 / 378
   * - qfinal-5
     - 1.27%, 8.92 mV
     - 1.19%, 8.32 mV
     - +21.6 ps (sign-off)
     - +5.9 ps
     - 5,166 / 3,839 / 3,197

Global routing started from 21,789 overflowing edges instead of 16,245 and
ended at 0. The worst points moved to standard cells of the north and south
bars. The setup loss is on a normalizer path in the spine, which the grid did
not change. The flow's own M8 and M9 resistances (8.4e-3 and 8.9e-3 in
``flow/dpe_quad/setup.tcl``) lie far below sign-off's, so a drop estimate from
the flow reads optimistic.
