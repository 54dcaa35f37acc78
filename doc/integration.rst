Integration notes
=================

``dpe_quad`` is a hard block of about 277 x 282 um in ASAP7 with one supply pair
(VDD, VSS) and 1,095 signal pins, 389 on its south edge and 706 on its north
edge. It runs on ``clk`` at 938 ps and on ``ring_clk`` at 100 MHz,
asynchronous to ``clk``. The accelerator carries 64 of them. The ports and
their cycle rules are in the interface specification (``interface.rst``), and
the floorplan, clocking and power grid in the specification
(``specification.rst``).

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for both levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``dpe_tile`` and ``dpe_quad``, the quad with the four tile copies in
       place. The SRAMs are the kit's ``fakeram_256x64`` and
       ``fakeram_256x128``, which have a LEF and a typical Liberty view but no
       layout, so their cells are empty in the GDS.
   * - LEF
     - Abstracts of both levels. The quad's abstract has its signal pins on M5
       and M7, obstructions on M1 to M9 over the whole outline and its supply
       pins on M9 at the bump positions.
   * - Liberty
     - One view a corner for both levels: SS (0.63 V, 100 C) for setup, FF
       (0.77 V, 0 C) for hold, TT (0.70 V, 25 C) for power. Each is written in
       a session of its own from an SDC without driving cells, so that no
       corner's view picks up another's delays.
   * - Netlist
     - Verilog of both levels after routing, with scan stitched. The quad's
       netlist instantiates ``dpe_tile`` four times.
   * - SPEF
     - One a level. ASAP7 has one set of extraction rules, so the same SPEF
       serves every corner.
   * - SDC
     - ``func`` and ``shift`` for both levels.

With them come the flat timing report, the insertion report by tile and
macro, and the idle and full-load power with the activity that gave it.

Clock
-----

Port budgets count from the mean clock arrival at the port registers (the
timing budgets, ``timing_budgets.rst``, give the figures). That arrival lies
a latency L after the quad's ``clk`` pin. L is planned at about 350 ps at SS,
inside the limit of 590 ps for any sink, and the insertion report gives its
measured value at each corner. The chip must balance L:

* The chip's tree delivers the edge at the quad's ``clk`` pin L earlier than
  at the chip's own registers that drive ``stream_*`` and ``load_*`` and
  capture ``result_*``. In practice the quad's ``clk`` pin is a sink with an
  insertion delay of L at each corner.
* The Liberty arcs are referred to the ``clk`` pin, so they already contain L.
  A chip tree that ignores L loses it from every port budget.
* ``clk`` enters at the middle of the south edge and feeds the quad's own
  trunk. The quad's skew of at most 100 ps covers every sink inside it.

``ring_clk`` enters beside ``clk``. It needs no balance against ``clk`` or
against other quads. The ring ports are timed on ``ring_clk`` alone, and their
budgets also count from the mean arrival of the ring's own tree, which the
chip allows for in the same way. With a 10 ns cycle that costs little.

In ``shift`` mode both clocks run at 10 ns.

Resets
------

* ``rst_n`` and ``ring_rst_n`` are low active and may be asserted and
  released at any time. Each is synchronized inside the quad.
* Each must stay low for at least eight cycles of its clock, with the clock
  running.
* At power-up both are applied. Later either can be applied alone, with the
  effects that the specification lists (core reset, ring reset).
* A core reset clears every loaded fold. The chip reloads the weights after
  it, and waits for ``stream_ready`` and ``load_ready``, which rise about 260
  ``clk`` cycles after ``rst_n`` rises.
* After a ring reset the chip offers no ring beat before the first edge that
  the ring takes (the fourth ``ring_clk`` edge after ``ring_rst_n`` rises,
  or the fifth when the rise meets the synchronizer's setup window).

Ring
----

* The ring has no quad address. In every quad the nodes answer to numbers 0
  to 4. If the chip chains the rings of several quads, every quad takes each
  write and a read returns the value of the last quad in the chain. The chip
  must give each quad its own ring path, or select one quad at a time.
* A frame is two beats. It leaves ``ring_out`` six register stages after it
  enters ``ring_in``.
* Writes to the core-side registers of one node need eight ``ring_clk``
  cycles between them. A write that reaches a node while its crossing is
  still busy, or while the quad is in core reset, is dropped and flagged in
  STATUS.

Scan
----

The quad has 40 chains, from ``scan_in`` on the south edge to ``scan_out`` on
the north edge, each on one clock. Bits 7, 15, 23, 31 and 39 are the
``ring_clk`` chains and the rest run on ``clk``. ``scan_en`` is the shift
enable and the test enable of every clock gate, and it must be low in
functional operation. We estimate about 760 flops on each tile ``clk`` chain
and about 500 on each spine ``clk`` chain, under the limit of 1,000. The
stitched lengths come with the netlist.

Placement, bumps and power grid
-------------------------------

* The quad is placed as a block. It routes signals on M1 to M7 and carries
  its power mesh on M8 and M9 over its whole outline, so the chip routes
  nothing across it.
* Its tiles stand flush with its west and east edges, so the chip keeps any
  spacing it needs between quads. The width follows the tile's synthesized
  area and is about 277 um with the present estimate.
* Bumps, in um from the quad's lower left corner, for i and j from 0 to 5:
  VDD at (28.2 + 43.2i, 28.2 + 43.2j) and VSS at (47.2 + 43.2i,
  47.2 + 43.2j), 16 um pads, 36 bumps a rail, each on a crossing of its own
  rail's M8 and M9 straps. The chip's bump grid must put a bump of the right
  rail on each of these points. On a quad pitch that is a multiple of 43.2 um
  in both directions, one bump grid serves every quad.
* Static drop is 3% a rail in all: 1% inside each tile and 2% from the bumps
  to the tiles' pins and the spine's cells. The chip's own drop up to the
  bumps comes on top and is the chip's budget.

Power to expect
---------------

Every figure here is an estimate, at TT (0.70 V, 25 C) and 1,066 MHz, until
the workload runs on the routed netlist. The SRAM figures are the planning
figures for the kit's abstract memories.

.. list-table::
   :header-rows: 1

   * - Part
     - Full load
     - Basis
   * - SRAMs, one tile
     - 23 mW
     - 4 x 4 mW for ``fakeram_256x64`` and 7 mW for ``fakeram_256x128``
   * - Standard cells, one tile
     - about 15 mW
     - clock about 8.5 mW (about 5,300 flops at about 1 fJ a cycle on their
       clock pins, from the kit's TT Liberty, and half as much again for the
       tree), datapath about 6 mW (a rough figure for 16 lanes)
   * - Spine standard cells
     - about 16 mW
     - clock about 5.5 mW (about 3,500 flops), long buses about 8.5 mW (about
       0.26 m of wire at about 0.17 fF per um and half as much again for
       repeaters, at a switching factor of 0.25), normalization about 2 mW
   * - Quad
     - about 170 mW
     - 92 mW of SRAMs and about 76 mW of standard cells, about 2.2 W per mm²
       and about 240 mA a rail

With the stream idle and the weights resident the tiles' gates are shut, and
only the trunk, the ungated branches and leakage (about 0.4 mW at TT) draw
power. We expect a few mW of standard-cell power then, a few percent of full
load, against a target of at most 15%. Leakage rises several times at 100 C.
For the 64 quads of the accelerator the full-load figure comes to about 11 W.
