Integration notes
=================

``dpe_quad`` is a hard block of 290.25 x 285.66 um in ASAP7 with one supply pair
(VDD, VSS) and 1,095 signal pins, 389 on its south edge and 706 on its north
edge. It runs on ``clk`` at 938 ps and on ``ring_clk`` at 100 MHz,
asynchronous to ``clk``. The accelerator carries 64 of them. The ports and
their cycle rules are in the interface specification (``interface.rst``), and
the floorplan, clocking and power grid in the specification
(``specification.rst``).

Hand-off views
--------------

The Makefile builds these views from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``dpe_tile`` and ``dpe_quad``, the quad with the four tile layouts in
       place. The SRAMs are the kit's ``fakeram_256x64`` and
       ``fakeram_256x128``, which have a LEF and a typical Liberty view but no
       layout, so their cells are empty in the GDS.
   * - LEF
     - The tile's abstract, which the quad is built with. The Makefile does
       not yet write an abstract of the quad.
   * - Liberty
     - The tile's timing views, one a corner: SS (0.63 V, 100 C) for setup,
       FF (0.77 V, 0 C) for hold, TT (0.70 V, 25 C) for power. Each is
       written in a session of its own from the functional SDC without its
       clock drivers, so that no corner's view picks up another's delays. The
       Makefile does not yet write timing views of the quad.
   * - Netlist
     - Verilog of both levels after routing, with scan stitched. The quad's
       netlist instantiates ``dpe_tile`` four times.
   * - SPEF
     - One a level. ASAP7 has one set of extraction rules, so the same SPEF
       serves every corner.
   * - SDC
     - ``func`` and ``shift`` for both levels, in ``constraints/``.

The flat timing report, the insertion report by tile and macro, and the idle
and full-load power with the activity that gave it come from the project's
own scripts, which have not yet run on the routed quad.

Clock
-----

Port budgets count from the mean clock arrival at the port registers (the
timing budgets, ``timing_budgets.rst``, give the figures). That arrival lies
a latency L after the quad's ``clk`` pin. In the flow's clock report on the
routed quad, L is about 325 ps at SS (about 214 ps at FF), inside the limit
of 590 ps for any sink. The insertion report gives its value of record at
each corner. The chip must balance L:

* The chip's tree delivers the edge at the quad's ``clk`` pin L earlier than
  at the chip's own registers that drive ``stream_*`` and ``load_*`` and
  capture ``result_*``. In practice the quad's ``clk`` pin is a sink with an
  insertion delay of L at each corner.
* A chip tree that ignores L loses it from every port budget.
* ``clk`` enters at the middle of the south edge and feeds the quad's own
  trunk. The quad's skew limit of 100 ps covers every sink inside it. A flat
  scratch run of the routed levels gave 101.6 ps over all sinks (about 75 ps
  over the registers alone), and the flat skew script has not yet given the
  figure of record.

``ring_clk`` enters beside ``clk``. It needs no balance against ``clk`` or
against other quads. The ring ports are timed on ``ring_clk`` alone, and their
budgets also count from the mean arrival of the ring's own tree, which the
chip allows for in the same way. With a 10 ns cycle that costs little.

In ``shift`` mode both clocks run at 10 ns.

Resets
------

* ``rst_n`` and ``ring_rst_n`` are low active and may be asserted and
  released at any time. Each is synchronized inside the quad.
* Each must be low for at least two cycles of its own clock, with the clock
  running.
* At power-up both are applied. Later either can be applied alone, with the
  effects that the specification lists (core reset, ring reset).
* A core reset clears every loaded fold. The chip reloads the weights after
  it, and waits for ``stream_ready`` and ``load_ready``. Counting as edge 1
  the first ``clk`` edge at which the quad's synchronizer samples ``rst_n``
  high, they are high from edge 262 and the first transfer is taken at edge
  263.
* After a ring reset, with edge 1 the first ``ring_clk`` edge at which the
  synchronizer samples ``ring_rst_n`` high, the ring takes its first beat at
  edge 4. Beats offered at edges 1 to 3 are lost, so the chip offers none.

Ring
----

* The ring has no quad address. In every quad the nodes answer to numbers 0
  to 4. If the chip chains the rings of several quads, every quad takes each
  write and a read returns the value of the last quad in the chain. The chip
  must give each quad its own ring path, or select one quad at a time.
* A frame is two beats. It leaves ``ring_out`` six register stages after it
  enters ``ring_in`` (the quad node, four tiles and the exit register).
* Writes to the core-side registers of one node need six ``ring_clk`` cycles
  between them, and a read whose data beat follows the write's by at least
  four cycles returns the new value. A write that reaches a node while its
  crossing is still
  busy, or while the quad is in core reset, is dropped and flagged in
  STATUS.
* A write that a node accepts in the two to three ring cycles before its ring
  side sees a core reset is lost without a flag. This is a known behaviour.
  The register reads zero after the reset either way.

Scan
----

The quad has 40 chains, from ``scan_in`` on the south edge to ``scan_out`` on
the north edge, each on one clock. Bits 7, 15, 23, 31 and 39 are the
``ring_clk`` chains and the rest run on ``clk``. ``scan_en`` is the shift
enable and the test enable of every clock gate, and it must be low in
functional operation. As stitched, each tile ``clk`` chain holds 771 flops
and each spine ``clk`` chain 499 or 500, under the limit of 1,000. The
``ring_clk`` chains hold 45 flops in a tile and 55 in the spine. The
synchronizers stay out of the chains.

Placement, bumps and power grid
-------------------------------

* The quad is placed as a block. It routes signals on M1 to M7 and carries
  its power mesh on M8 and M9 over its whole outline, so the chip routes
  nothing across it.
* Its tiles stand flush with its west and east edges, so the chip keeps any
  spacing it needs between quads. The width follows the tile's synthesized
  area at 53% utilization and is 290.25 um.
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
     - 92 mW of SRAMs and about 76 mW of standard cells, about 2.0 W per mm²
       and about 240 mA a rail

With the stream idle and the weights resident the tiles' gates are shut, and
only the trunk, the ungated branches and leakage (about 0.4 mW at TT) draw
power. We expect a few mW of standard-cell power then, a few percent of full
load, against a target of at most 15%. Leakage rises several times at 100 C.
For the 64 quads of the accelerator the full-load figure comes to about 11 W.
