Tile clock tree and routing
===========================

Clock tree
----------

The first tree (cts-1) hung all five SRAM clock pins on one leaf net. The pins
arrived at 271 to 477 ps against 215 ps for the registers, and hold repair
added 2,894 buffers, mostly chains on the SRAM inputs. The SRAM clock pins are
now detached before the tree and each SRAM gets its own buffer beside its
column, fed from the tree net that lands its pin about 25 ps ahead of the
registers (cts-4). Hold buffers fell to 881 at the tree.

Global route
------------

grt-1 overflowed by one track beside the crossbar (the tightest edges at 106
to 107%). Routability-driven placement at a density of 0.55 in place of 0.60
(grt-2) removed the overflow, with the tightest edge at 97%.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Gap between stacked SRAMs
     - Router markers
   * - route-1
     - 0
     - 3, M4 spacing where the SRAMs stack
   * - route-2
     - 45 nm
     - 417 pins off the M4 track grid (DRT-0073)
   * - route-3
     - 48 nm
     - 3, spacing between the macros' obstructions
   * - final-3
     - 96 nm (two M4 pitches)
     - 0

The lowest SRAM pin is 48 nm above the macro's edge and a wide M4 shape needs
72 nm, so abutted macros break spacing. A gap of two M4 pitches keeps the pins
on the grid and routes clean. The tile then needs 468 rows (126.36 um).

Hold after extraction
---------------------

final-1 met setup by 73.1 ps but missed hold by 26.0 ps at SS and 15.1 ps at
FF on port registers, because the extracted tree is about 40 ps faster than
its estimate. A repair pass on the extracted wires, with the constraints read
again after the parasitics, cleared it (final-4: hold +24.6 / +12.9 ps).

Port buffers
------------

A partial sign-off run on final-3 failed electrical with "15 ports meet logic
with no buffer or pad between: col_bubble, col_valid, ld_valid,
ring_in_data[0] ...". Placement now buffers every port. The rerun on final-4
(``--only slack,clocks,electrical,routing,placement,macros,antenna,grid``)
passed those checks with setup +39.0 ps and hold +12.8 ps, antenna N/A.
