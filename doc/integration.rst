Integration notes
=================

``dpe_quad`` is a hard block of 290.25 x 285.66 um in ASAP7 with one supply
pair (VDD, VSS) and 1,095 signal pins, 389 on its south edge and 706 on its
north edge. It runs on ``clk`` at 833 ps and on ``ring_clk`` at 100 MHz,
asynchronous to ``clk``. The accelerator carries 64 of them. The ports and
their cycle rules are in the interface specification (``interface.rst``), and
the floorplan, clocking and power grid in the specification
(``specification.rst``).

Releases
--------

Tags are not carried with the history, so each release is named by its
commit.

* Release 1.0 is commit 6cd26af.
* Release 1.1 is commit 20227ac. It adds round toward zero to the spine's
  FP32 normalization, selected by CONTROL bit 1 of the quad node, as a
  functional ECO on release 1.0's routed quad.
* Release 1.2 has release 1.1's function built from the RTL, with both
  outlines fixed at release 1.1's dimensions. Both levels are built from
  the RTL at 938 ps. Its figures come from commit 75a0ef9.
* Release 2.0 is release 1.2 at 833 ps (1,200 MHz). Its figures come from
  commit 0e3277d.
* Release 2.1 is release 2.0 with spare cells in both levels for metal-only
  fixes, and with ``scan_en`` timed in the shift mode. Its figures come
  from commit ebc05b3.
* Release 2.2 is release 2.1 with the STATUS drop bits cleared by a write
  of one, made as a metal-only fix of both levels with the spare cells. It
  is commit f22d105, and its figures come from commit 292e135.
* Release 2.3 is release 2.2 with the ring-side copies of CONTROL and
  SCRATCH renewed from the write value that the ring side holds, so that no
  ring-side register samples a core-side one. Both changes are made as one
  metal-only fix of release 2.1's layouts with the spare cells.

A release is rebuilt with ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
from a clean checkout of its commit. Release 1.1's build makes release 1.0's
quad first and then applies the ECO to it. The sign-off command's lock check
compares every build with the locked files of the current grade (the 833 ps
limits, and for releases 1.0 and 1.1 the testbench), so the lock check of an
earlier release now fails, while its other checks use that commit's limits.

At the boundary release 2.3 is release 2.1, as release 2.2 is. The cells,
their places, the clock tree, the outlines, the pins and every base layer
are release 2.1's, and so are M5 upward and V4 upward. Only M1 to M4 and V1
to V3 differ, in the wiring of the spares that each ring node's new STATUS
logic and copy enables use, and of the copies' next-state gates, whose pins
move (metal-only fixes, below). A chip built on release 2.1's base layers
takes release 2.3's masks of M1 to M4 and V1 to V3, whether it took release
2.2's or not, and replaces the following:

* the views, netlists and SPEF of both levels, taken from the release 2.3
  hand-off as a set. The abstracts hold the same pins and obstructions as
  release 2.1's, in another order, and the digests of the base layers are
  release 2.1's;
* its driver's handling of the STATUS drop bits (ring, below), if it was
  written for release 2.1. Release 2.3 changes nothing that a driver sees,
  other than a read of CONTROL or SCRATCH around a core reset, which now
  returns the written value or zero.

No clock arrival moved by more than 0.1 ps at any corner, and the worst
port margins moved by less than 1 ps against release 2.1 (metal-only fixes,
below).

At the boundary release 2.0 is release 1.2 on a faster clock. The cell name
``dpe_quad``, the outline, the ports and their pin positions, the port
budgets in picoseconds and the rounding mode are the same. Its layouts are
new builds of both levels at 833 ps, so its netlists, parasitics, timing
views and clock latency are its own and replace release 1.2's. A chip that
was balanced to release 1.2's views must change the following:

* the clock period of ``clk`` at the quad, 833 ps;
* the latency that its tree balances at the quad's ``clk`` pin, 18.5 ps
  more at SS than release 1.2's by sign-off's mean (table below), and the
  same change at TT and FF;
* the views, netlists and SPEF of both levels, taken from the release 2.0
  hand-off as a set;
* the quad's share of each port cycle, which is now 458 ps (stream), 318 ps
  (load) and 413 ps (result), since the budgets outside stay at 375, 515
  and 420 ps;
* ``scan_en``, which the quad's functional constraints hold at 0, so that its
  views carry no setup check from it. The chip keeps it low and settled in
  functional operation and times it in its own test modes.

Release 2.0's layouts meet 938 ps with the same budgets in picoseconds as
well (port budgets, the 938 ps bin), so they serve the 1,066 MHz slot too.

At the boundary release 2.1 is release 2.0. The RTL, the cell name, the
outline, the ports and their pin positions, the port budgets, the 833 ps
clock and the 14-edge latency are the same. Its layouts are new builds of
both levels with the spare cells in, a tile clock tree that keeps the SRAM
clock buffers off its top nets (specification, clock tree) and a
``scan_en`` tree built to the shift mode's bound, so its netlists,
parasitics, timing views and clock latency are its own. A chip that was
balanced to release 2.0's views must change the following:

* the latency that its tree balances at the quad's ``clk`` pin, 21.7 ps
  less at SS than release 2.0's by sign-off's mean (table below), 17.6 ps
  less at TT and 15.4 ps less at FF;
* the views, netlists and SPEF of both levels, taken from the release 2.1
  hand-off as a set, with the spare maps and base-layer digests that go
  with them;
* its test mode, in which ``scan_en`` now has a bound of 833 ps from the
  quad pin at an input delay of 0, and must keep the tester's rule (scan,
  below).

Figures below name the run that gave them. Run record-2.1 is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on commit ebc05b3, and its parts are named
as follows:

* record-2.1 hand-off, the reports of the hand-off set and the flow's
  reports, timed with the flow's extraction, which is the SPEF that the
  hand-off carries.
* record-2.1 sign-off, the ``signoff run`` of each level, timed with
  sign-off's own extraction.

Run release-2.0 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
clean clone of commit 0e3277d, and run release-1.2 the same command in a
clean clone of commit 75a0ef9, with their parts named in the same way. Run
scan-a timed release 2.0's layouts with release 2.1's shift constraints
(run record, release 2.1).

Figures of earlier builds are kept where a comparison needs them, under the
same names: release-1 is ``make signoff`` in a clean clone of commit 0609103
(``runs/handoff.rst``), and release-1.1 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone of commit 8287bed
(``runs/release.rst``). Release 1.1 kept release 1.0's tiles, pins and clock
tree.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/``, with one folder a
level (``dpe_tile/`` and ``dpe_quad/``), the reports of the project's own
checks in ``reports/``, and ``manifest.txt`` (path, size in bytes and
SHA-256 of every file), written last.

.. list-table::
   :header-rows: 1

   * - File (``dpe_tile/``, ``dpe_quad/``)
     - Contents
   * - ``LEVEL.gds``
     - The routed layout. The quad's holds the four tile layouts in place.
       The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram_256x128``,
       which have a LEF and a typical Liberty view but no layout, so their
       cells are empty.
   * - ``LEVEL.lef``
     - The abstract: outline, signal pins, supply pins, and every routing
       layer closed over the die.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from the routed level with
       its parasitics. The quad's views read the tile's view of the same
       corner. They carry the insertion delay of ``clk`` and ``ring_clk`` as
       ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
   * - ``LEVEL.v``
     - The routed netlist, with the scan chains stitched. The quad's netlist
       instantiates ``dpe_tile`` four times.
   * - ``LEVEL.spef``
     - Parasitics of the level's own wires. ASAP7 has one set of extraction
       rules, so one SPEF serves every corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - The committed constraints of each mode. They take their port
       references from the sign-off command's SDC helper and read only in a
       timer that has it.
   * - ``LEVEL.func.plain.sdc``, ``LEVEL.shift.plain.sdc``
     - The same constraints in plain SDC, for any timer. Written by
       ``scripts/plain_sdc.tcl``, which says so in the first line.
   * - ``LEVEL.spares.csv``
     - The spare cell map, one row a spare cell: name, cluster, kind,
       master, lower left corner in um, orientation and, for a spare
       register, the clock net that its clock pin sits on. Written from the
       routed DEF by ``scripts/spare_map``, which fails on a level without
       spares and on a spare register whose clock pin is open or on a net
       that is not a clock. Where a fix uses spares (since release 2.2), a last
       column ``node`` names the ring node that each used spare serves, and
       the map fails on a used spare whose nets reach no node.
   * - ``LEVEL.base_layers``
     - The digest of the level's base layers, written from the routed DEF
       and GDS by ``scripts/base_digest``: a hash of each row of cells
       (name, master, place and orientation of every cell, fill and taps
       included), a line for each cell off the rows (SRAMs, and tiles in the
       quad), and a hash of each GDS layer below M1 with the threshold and
       implant layers.

``reports/`` holds the flat timing at SS and FF, the clock insertion at SS
and FF, the idle and full-load power, and the comparison of the plain with
the committed SDC for each level and mode. What each holds is listed in
``runs/handoff.rst``.

The release also commits the digests of its routed levels as
``signoff/dpe_tile.base_layers`` and ``signoff/dpe_quad.base_layers``. They
are the reference for every later metal-only fix (metal-only fixes, below),
and ``make signoff`` compares the rebuilt layouts with them before anything
else. The digest in the hand-off folder is written from the same layout and
is written in the same way from the layout that the hand-off carries.

Plain constraints
~~~~~~~~~~~~~~~~~

The committed SDCs set every port delay against the mean clock arrival at the
level's own registers, which the helper finds in the routed design. The plain
SDC is that result written out: each ``set_input_delay`` and
``set_output_delay`` names its reference register clock pin with
``-reference_pin``, so that the timer adds that pin's propagated latency to
the budget. The header lists each reference pin and its arrival at SS, TT and
FF. One register is taken for all three corners (the one nearest the mean at
every corner), so a file serves every corner. ``set_propagated_clock`` is
written out as well, since the helper set it implicitly. Neither level has a
generated or a virtual clock.

A timer that ignores ``-reference_pin`` counts the budgets from the clock
port, and loses the whole insertion delay from every port path. On the quad
of release-1 that turned a setup slack of +41.4 ps at SS into -237.8 ps, in
the comparison of ``make handoff-compare-fail`` run on that build's files.

Clock
-----

The port budgets count from the arrival at the reference register, which
lies a latency L after the quad's ``clk`` pin. The chip's tree must deliver
the edge at the quad's ``clk`` pin L earlier than at the chip's own registers
that drive ``stream_*`` and ``load_*`` and capture ``result_*``. In other
words the quad's ``clk`` pin is a sink with an insertion delay of L at each
corner. A chip tree that ignores L loses it from every port budget. The
quad's timing views give the same latency to a tool that reads them, as the
clock tree path of each clock pin.

.. list-table:: Latency to balance at the quad's clock pins (ps)
   :header-rows: 1

   * - Pin
     - Source
     - SS
     - TT
     - FF
   * - ``clk``
     - record-2.1 sign-off, mean arrival at the quad's port registers
     - 324.0
     - 254.0
     - 216.8
   * - ``clk``
     - record-2.1 hand-off, reference pin of the plain ``func`` SDC, early
       and late
     - 296.0, 343.7
     - 232.0, 268.9
     - 197.9, 229.1
   * - ``clk``
     - release-2.0 sign-off, as above
     - 345.7
     - 271.6
     - 232.2
   * - ``clk``
     - release-2.0 hand-off, as above
     - 317.3, 367.6
     - 249.2, 287.8
     - 213.1, 245.5
   * - ``ring_clk``
     - record-2.1 sign-off, mean arrival at the quad's port registers
     - 230.2
     - 183.0
     - 157.9
   * - ``ring_clk``
     - record-2.1 hand-off, reference pin of the plain ``func`` SDC, early
       and late
     - 209.3, 239.9
     - 165.8, 189.6
     - 142.8, 163.0
   * - ``ring_clk``
     - release-2.0 sign-off, as above
     - 229.9
     - 181.9
     - 156.0
   * - ``ring_clk``
     - release-2.0 hand-off, as above
     - 210.5, 240.5
     - 166.0, 189.3
     - 142.1, 161.7

Early and late include the 5% derates, and the mean of sign-off is taken
midway between them. The two sources differ by a few picoseconds, because
sign-off extracts the wires itself. Record-2.1's insertion reports give the
spine's sinks a mean of 296.0 ps (early) and 344.0 ps (late) at SS, in line
with the reference pin. ``clk`` enters at the middle of the south edge
(x = 145.1 um) and ``ring_clk`` on the same edge at x = 202.3 um.

``clk`` reaches the quad's port registers 21.7 ps earlier at SS than in
release 2.0 (sign-off means), 17.6 ps earlier at TT and 15.4 ps earlier at
FF. ``ring_clk`` moved by 2 ps at most. A chip tree balanced for release 2.0
must be balanced again for release 2.1. Release 1.2's sign-off means were
327.2 ps (``clk``) and 182.8 ps (``ring_clk``) at SS.

The tile's own latency moved as well. It matters to a tool that times a tile
alone from its views, and the quad's views already contain it:

.. list-table:: Latency at the tile's ``clk`` pin (ps)
   :header-rows: 1

   * - Source
     - SS
     - TT
     - FF
   * - record-2.1 sign-off, mean arrival at the tile's port registers
     - 193.7
     - 147.4
     - 123.1
   * - record-2.1 hand-off, reference pin of the tile's plain ``func`` SDC,
       early and late
     - 175.6, 212.7
     - 134.1, 161.2
     - 112.2, 134.1
   * - release-2.0 sign-off, as above
     - 212.0
     - 166.1
     - 142.9
   * - release-2.0 hand-off, as above
     - 191.7, 233.1
     - 150.4, 181.3
     - 129.6, 155.2

At the tile's ``ring_clk`` pin sign-off's mean rose from 31.1 to 43.2 ps at
SS, and from 19.9 to 27.6 ps at FF. With a 10 ns cycle that costs the ring
ports nothing.

Inside the quad (record-2.1 hand-off, insertion reports, flat over both
levels, late arrivals with the derates), every flop and SRAM clock pin of
``clk`` is reached between 315.1 and 360.6 ps at SS and between 216.3 and
245.1 ps at FF, against the limit of 590 ps. The skew over the tiles and the
spine is 45.5 ps at SS and 28.8 ps at FF, against 100 ps. Release 2.0 reached
them between 311.7 and 393.8 ps with 82.0 ps of skew at SS, and 56.1 ps at
FF (release-2.0 hand-off). The spare registers are among these sinks.

Release 2.0's skew came from the fourth value SRAM of each tile, whose clock
buffer hung on the top net of the tile's tree. Its long wire out to the
macros made the router take the two northern branches (multiplier lanes and
adder tree) the long way round, so they arrived later than the tree builder
had planned, while that SRAM became the earliest sink. The tile's tree now
keeps every SRAM clock buffer off a net with more than a quarter of the
tile's registers behind it (specification, clock tree). The earliest sinks
are now the tiles' metadata SRAMs (315.1 to 316.0 ps), and the latest are
flops of the tiles (359.7 to 360.6 ps) and of the spine (359.8 ps). In the
tile's final clock report the latest register behind the root gate
(``g_lane[5].u_multiplier.p_mag[4]``, 229.4 ps) comes 35.3 ps after the mean
of 194.1 ps, where release 2.0 had 263.1 ps against 212.3 ps.

``ring_clk`` needs no balance against ``clk`` or against other quads. The ring
ports are timed on ``ring_clk`` alone, and with a 10 ns cycle L costs little.
In ``shift`` mode both clocks run at 10 ns.

Port budgets
------------

The budgets of every quad port, in and out, at each mode, are in the timing
budgets (``timing_budgets.rst``, quad budgets), with their derivation. In
short, ``stream_*`` take 375 ps, ``load_*`` 515 ps and ``result_*`` 420 ps
outside the quad, with a ``-min`` of 0, a ``BUFx2_ASAP7_75t_L`` driving each
input and 4 fF on each output. All of them count from the reference pin
above. ``rst_n`` and ``ring_rst_n`` are asynchronous and take no budget.

Release 2.1's quad signs off with these budgets at 833 ps (record-2.1
sign-off, setup +26.6 ps at SS, hold +15.7 ps at FF). The worst setup path is again a load port register, ``load_valid`` into
``u_load_steer.in_record``, and the worst hold path runs from
``stream_valid`` into ``u_stream_buffer.wake[1]``. The
layout flow's repair of the quad now aims 20 ps past zero, which lifted the
load port paths. The margins that moved since release 2.0 are:

.. list-table:: Port margins at 833 ps that moved in release 2.1 (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Release 2.1
     - Release 2.0
     - Worst end in release 2.1
     - Source
   * - ``stream_*`` in
     - setup at SS, flat
     - +133.1
     - +124.2
     - ``u_stream_buffer.u_data_gate`` enable, from ``stream_valid``
     - record-2.1 hand-off, flat SS
   * - ``load_*`` in
     - setup at SS, flat
     - +27.3
     - +11.0
     - ``u_load_steer.in_record``, from ``load_valid``
     - record-2.1 hand-off, flat SS
   * - ``result_*`` out
     - setup at SS, sign-off
     - +108.5
     - +83.1
     - ``result_data[63]``
     - record-2.1 sign-off
   * - ``result_*`` out
     - hold at FF, sign-off
     - +50.9
     - +48.0
     - ``result_data[493]``
     - record-2.1 sign-off
   * - every input
     - hold at FF, sign-off
     - +15.7
     - +15.5
     - ``u_stream_buffer.wake[1]``, from ``stream_valid``
     - record-2.1 sign-off
   * - ``scan_in`` in
     - hold at FF, flat
     - +12.5
     - +15.0 or more
     - ``u_ring_node.u_node.u_reset_sync.first``, from ``scan_in[7]``
     - record-2.1 hand-off, flat FF

The first flop of the spine's ``ring_clk`` chain is now the first stage of
a synchronizer, which release 2.0 kept out of the chains. Release 2.0's
flat figure is its worst hold slack over the whole quad, since its reports
did not break that path out. Record-2.1's reports do not break out the flat
hold margins of ``stream_*`` and ``load_*`` at FF or the setup margin of
``stream_ready`` and ``load_ready`` at SS either. Sign-off's worst input
hold and worst output setup above bound them at sign-off.

Release 2.0's quad signed off with these budgets at 833 ps (release-2.0
sign-off, setup +7.3 ps at SS, hold +15.5 ps at FF). The worst setup path is
a load port register, ``load_last`` into ``u_load_steer.in_record``, which
has the 318 ps that the load budget leaves of the period. No clock gate of
the spine takes its enable from the load pins any more (specification, spine
gates). The margin at each port group, flat over both levels with the flow's
parasitics (release-2.0 hand-off, the flat timing's SS and FF runs), is:

.. list-table:: Port margins at 833 ps, flat (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Worst setup end
     - Hold at FF
     - Worst hold end
   * - ``stream_*`` in
     - +124.2
     - ``u_stream_buffer.u_data_gate`` enable, from ``stream_valid``
     - +19.0
     - ``u_stream_buffer.op_data[245]``
   * - ``load_*`` in
     - +11.0
     - ``u_load_steer.in_record``, from ``load_last``
     - +19.0
     - ``u_load_steer.capture_data[22]``
   * - ``stream_ready``, ``load_ready`` out
     - +131.0
     - ``load_ready``
     - +56.5
     - ``load_ready``
   * - ``result_*`` out
     - +81.5
     - ``result_valid``
     - +46.2
     - ``result_data[484]``

Sign-off's own extraction reads the input hold margins 3 to 4 ps lower:
+15.6 ps on ``stream_data[245]`` and +16.0 ps on ``load_data[22]`` at FF
(release-2.0 sign-off). These rest on the budgets' minimum input delay of 0.
The chip must therefore keep every ``stream_*`` and ``load_*`` input stable
at the quad's pin until the edge has reached the quad's reference register,
which at FF is the early latency of the clock table above: 197.9 ps at the
plain SDC's reference pin in release 2.1, where release 2.0 had 213.1 ps
(216.4 ps at sign-off's). Data that the chip's next edge launches must not
reach the pin sooner than that. ``scan_in`` takes the same minimum of 0,
each bit against the reference of its chain's clock (``scan_in[7]`` against
``ring_clk``'s, scan below), and its first flops kept +15.5 ps at FF in
release 2.0 (+12.5 ps in release 2.1, above).

Flat over both levels (record-2.1 hand-off), the worst setup slack is
+27.3 ps at SS, on the load path above, and the worst hold slack +12.5 ps at
FF, on the ``scan_in`` path above. Inside the tiles the least margins are
+58.6 ps of setup at SS and +15.0 ps of hold at FF. On paths that enter a
tile or the spine from outside it, the least margins are +122.3 ps of setup
at SS (into NW) and +25.3 ps of hold at FF (into the spine). With the
budgets kept in picoseconds and ``clk`` at 938 ps the flat timing gives
+132.3 ps of setup at SS and +12.5 ps of hold at FF (record-2.1 hand-off,
the 938 ps bin), so release 2.1 serves the 1,066 MHz slot as well.

In release 2.0, flat over both levels (release-2.0 hand-off), the worst
setup slack was +11.0 ps at SS, on the path above, and the worst hold slack
+15.0 ps at FF, inside the tiles (a multiplier's exponent register). On
paths that entered a tile or the spine from outside it, the least margins
were +111.3 ps of setup at SS (into NW) and +38.1 ps of hold at FF (into the
spine). The flat timing of the same layouts at 938 ps, with the budgets kept
in picoseconds, gave +116.0 ps of setup at SS and +15.0 ps of hold at FF
(release-2.0 hand-off, the 938 ps bin), so release 2.0 serves the 1,066 MHz
slot as well.

Release 1.2's quad signed off with the same budgets at 938 ps at +13.2 ps of
setup at SS and +14.5 ps of hold at FF (release-1.2 sign-off). Its worst
setup path was the enable of the load capture gate, decided from
``load_first`` without a register, and its worst flat hold path a stream
port register, +14.3 ps at FF.

Release 1.0's quad signed off with the same budgets at +47.9 ps of setup at
SS and +16.6 ps of hold at FF (release-1 sign-off), and release 1.1's at
+29.1 ps and +16.6 ps (release-1.1 sign-off), with its worst path at a value
register behind one of the gates that its ECO added.

Resets
------

* ``rst_n`` and ``ring_rst_n`` are low active and may be asserted and
  released at any time, in either order. Each is synchronized inside the
  quad.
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
  four cycles returns the new value. These counts hold for ``clk`` periods
  from 833 to 938 ps with ``ring_clk`` at 10 ns. A write that reaches a node while its
  crossing is still busy, or while the quad is in core reset, is dropped and
  flagged in STATUS.
* Since release 2.2 the drop bits (STATUS bits 0 and 1) are cleared by
  writing 1 to them, and a read of STATUS no longer clears them. A driver
  written for release 2.1 must write back to STATUS, at once, the value of
  every read whose drop bits it acts on, and only then retry or report the
  dropped write. A bit that reads 1 stands for every drop of its kind up to
  the write-back, so the driver reads back every core-side write to that
  node sent before the write-back, not only one. Without the write-back the bits stay set and every later
  read shows the old drop again. With the write-back after the retry, a
  retry that is dropped in its turn is cleared unseen (interface
  specification, registers). A poll of bit 2 that ignores bits 0 and 1
  needs no write-back, since a read changes nothing. A driver that relied
  on a read to start from clear drop bits writes 0x03 to STATUS instead. A
  ring reset still clears both bits, and a core reset clears neither, as
  in release 2.1.
* A write that a node accepts in the two to three ring cycles before its ring
  side sees a core reset is lost without a flag. This is a known behaviour.
  The register reads zero after the reset either way.
* CONTROL bit 1 of node 0 selects round toward zero for BF16 sums, and every
  core reset clears it. Software writes it again after each core reset and
  reads it back before it sends columns that need round toward zero
  (interface specification, rounding mode against columns). With the bit at
  0 every result is as in release 1.0.

Scan
----

The quad has 40 chains, each on one clock, from ``scan_in`` on the south edge
to ``scan_out`` on the north edge. ``scan_en`` (south) is the shift enable and
the test enable of every clock gate, and must be low in functional operation.
Chains shift at 100 MHz, with ``clk`` and ``ring_clk`` both at 10 ns and
``scan_en`` high.

The tester changes ``scan_en`` only while both shift clocks are stopped, and
the chip must keep to the same rule: no edge of ``clk`` or ``ring_clk`` may
reach the quad while ``scan_en`` is moving or has yet to settle at every
flop and gate. The quad's constraints check no hold from ``scan_en`` and
time none of its edges against a running clock, so a chip that switches it
with a clock running has no figure to go by. The scan shift simulation
keeps the rule and asserts it (test plan, own checks).

Since release 2.1 the shift mode times ``scan_en`` as the resets are timed:
an input delay of 0 at the quad pin and one core cycle, 833 ps with the
clock latency left out, from the pin to every scan enable and clock-gate
test enable on both clocks. Of the 833 ps, 373 ps are the spine's, from the
quad pin to the four tile pins, and 460 ps are each tile's (timing budgets,
scan enable). The bound starts at the quad pin, so the chip's own path from
the tester to the pin comes on top of it. Release 2.0's ``scan_en`` tree
was timed in neither mode, and flat at SS it missed this bound by 1,807.7
ps (run scan-a). In release 2.1:

.. list-table:: ``scan_en`` bound at SS
   :header-rows: 1

   * - Bound
     - Slack
     - Worst end
     - Source
   * - Tile pin to the tile's flops and gates, 460 ps
     - +144.8 ps
     - ``clockgate$_112`` test enable
     - record-2.1 sign-off, tile, shift mode
   * - Quad pin to the tile pins, 373 ps, and to the spine's flops and
       gates, 833 ps
     - +136.1 ps
     - ``u_tile_ne/scan_en``
     - record-2.1 sign-off, quad, shift mode
   * - Flat, quad pin to every flop and gate, 833 ps
     - +158.0 ps (spine), +283.0 ps (worst tile)
     - ``u_normalize.first_column[58]``, ``u_tile_se/clockgate$_112``
     - record-2.1 hand-off, flat SS

.. list-table::
   :header-rows: 1

   * - Bits
     - Part
     - Clock
     - Flops a chain
   * - 6:0
     - spine
     - ``clk``
     - 500 (bits 0, 1 and 5) or 501
   * - 7
     - spine
     - ``ring_clk``
     - 59
   * - 13:8, 21:16, 29:24, 37:32
     - tiles SW, SE, NW, NE
     - ``clk``
     - 771
   * - 14, 22, 30, 38
     - tiles SW, SE, NW, NE
     - ``clk``
     - 773
   * - 15, 23, 31, 39
     - tiles SW, SE, NW, NE
     - ``ring_clk``
     - 49

Release 2.1 scans the ring and core synchronizers, which release 2.0 kept
out, and each first stage leads straight to its own second stage in its
chain, so that no first stage feeds another register through its scan mux.
Only the two reset synchronizers (``u_reset.u_core_sync`` and
``u_reset.u_ring_sync``, four flops) and the spare cells stay out. The
chains grew by 30 flops: two on the ``clk`` chain 6 and four on the
``ring_clk`` chain of each tile (release 2.0: 771 and 45), and four on the
spine's ``ring_clk`` chain (release 2.0: 55) and two on its ``clk`` chains.
The lengths are those of the flow's scan chain reports in the release 2.1
build. The project's scan chain check in record-2.1 traced 25,355 flops in
the 40 chains (release 2.0: 25,325), none outside them, and shifted every
chain through with no mismatch and no change of ``scan_en`` within a shift
period of a clock edge.

``scan_in[7]`` now enters the spine's ``ring_clk`` chain at the first stage
of the quad node's reset synchronizer
(``u_ring_node.u_node.u_reset_sync.first``), and that path holds the quad's
least hold margin, +12.5 ps at FF flat over both levels (record-2.1
hand-off, flat timing at FF). It rests on the minimum input delay of 0 that
every ``ring_clk`` port takes, counted from the reference register. In the
flat run at FF that register takes the edge 122.4 ps after the clock source.
The 0 stands for a source that launches on the same ``ring_clk`` edge no
sooner than the reference register sees it and adds no delay of its own
ahead of the ``BUFx2_ASAP7_75t_L`` that the constraints take as the pin's
driver. The chip need not balance ``ring_clk`` against the quad (clock,
above), so nothing in the quad covers this hold and the chip must guarantee
it. Pin to pin at FF, a change at ``scan_in[7]`` must reach the quad no
sooner than 122.2 ps after the ``ring_clk`` edge that launched it reaches
the quad's ``ring_clk`` pin. That is the reference's 122.4 ps less the
margin, plus the driver's 14.2 ps to the data pin, less the 1.9 ps to the
clock pin. A source whose edge comes at about the time of the quad's pin
needs that much delay of its own, flop and wire included. The figure comes
from the functional constraints. The shift constraints give
``scan_in[7]`` the same clock, reference and minimum, so the shift mode
should keep the same margin, but no flat run in the shift mode has shown it.

Metal-only fixes
----------------

Since release 2.1 both levels carry spare cells, so that a fix found after
the base layers are made changes metal and vias only. The layout flow
places them at the floorplan in clusters on a grid over each level's
standard-cell area, each cell fixed and named ``spare_<cluster>_<kind>_<n>``.
They never pass through synthesis and no RTL holds them. A cluster holds 24
cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Cells
     - Inputs
   * - ``register``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D, SI and SE on the tie-low net, CLK on a leaf of the level's clock
       tree
   * - ``nand2``, ``aoi22``, ``buffer``
     - ``NAND2x1``, ``AOI22x1``, ``BUFx4`` (``_ASAP7_75t_R``)
     - 4, 2, 2
     - tie-high net
   * - ``nor2``, ``oai22``, ``xor2``, ``inverter``
     - ``NOR2x1``, ``OAI22x1``, ``XOR2x1``, ``INVx2`` (``_ASAP7_75t_R``)
     - 4, 2, 2, 4
     - tie-low net
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1`` (``_ASAP7_75t_R``)
     - 1, 1
     - none

Every output is open and rests at a constant. A spare register is a sink of
the clock net that serves the logic around it, connected before the tree is
built: the root gate's gated clock in the tile, so that the spares stop with
the tile, and ``clk`` in the spine, on the spine's own ungated tree. The
tree builder then hangs each spare register on a leaf near it, and the map
names that leaf net (10 leaf nets in the tile, 11 in the spine). Its
data, scan input and scan enable are tied low, so it stays out of the
chains. There is no spare clock gate, because a gate clocked at a sink's
arrival would make whatever it gates one gate delay late.

.. list-table:: Spare cells in release 2.1 (record-2.1 hand-off, spare maps; floorplan check on the placed layouts)
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Longest register to spare register
     - Limit
   * - ``dpe_tile``
     - 12
     - 288 (24 registers)
     - 21.1 um (``g_lane[12].u_multiplier.p_mag[1]``)
     - 25 um
   * - ``dpe_quad`` (spine)
     - 12
     - 288 (24 registers)
     - 37.0 um (``u_result_merge.result_data[610]``)
     - 40 um

The distance is taken straight from a register's centre to the centre of
the nearest spare register. A fix is made as follows:

#. Start from the released layout, rebuilt by make from the release commit.
   Before any change, run ``make check-base-digest``, which compares each
   rebuilt level with the digest that the release committed. If they
   differ, stop: the rebuild is not the layout of the masks, and metal
   drawn on it would miss the cells that were made.
#. Take the spares from the level's spare map, by kind and by distance to
   the logic that the fix touches.
#. A new register uses a spare register, which is already a sink of the
   clock net that the map names, so the clock tree stays as it is. A new
   enable goes into the register's data path (an AOI22 and an inverter
   hold the old value), since there is no spare clock gate.
#. Connect in M1 and above and the vias between them only, taking each
   input that the fix uses off its tie net. No cell is added, moved or
   removed, and nothing below M1 changes.
#. Sign the fix off with sign-off's frozen check, with the released layout
   as its start and the base layers kept. Since no cell moves, the digest
   compare must still pass on the fixed layout.

Release 2.2 was the first such fix, and release 2.3's fix replaces it: one
fix of release 2.1's layouts with both changes. Each level's fix is a
scripted stage on its rebuilt routed layout (``flow/status_*`` and
``flow/copy_query.py``, with the level's gates in ``recipe.txt`` and
``copy_recipe.txt`` of ``flow/dpe_tile_status/`` and
``flow/dpe_quad_status/``). The STATUS query finds the two sticky
registers, the nets that the new logic reads and the nearest cluster, and
proves the gates equal to the patched next state before the edit. The copy
query finds each copy register's next-state gate (an AO32 in both levels)
and works out by logic function which of its pins must move: the
core-side value to the write value, and the two enable pins to the new
enables of that register, which two OAI22 and two inverters make. It
proves every edited gate equal to the patched next state over its six
registers. The router then sees every other net as fixed special wiring,
so that only the nets whose pins changed are routed. A net that gains a
load keeps its wire whole and gets a branch from one of its old pins, and
the branch wiring is joined back into the layout. A net that loses a load
is routed again, unless it is wired above M4, whose masks are reused; such
a net keeps its wire and loses only the stub to the pin, cut back to the
first junction (``flow/status_trim.py``). The spare maps of the hand-off
carry a ``node`` column that names the node each used spare serves
(``nodes 1 to 4`` in the tile, which serves all four placements, ``node
0`` in the spine).

.. list-table:: The fix of release 2.3 (run record-2.3; spare maps, frozen check, layer and net comparisons)
   :header-rows: 1

   * - Level
     - Node
     - Spares used
     - Pins moved
     - Nets routed
     - Layers changed
   * - ``dpe_tile``
     - 1 to 4
     - 16: 14 of cluster 11 (3 NAND2, 4 NOR2, 2 OAI22, 1 AOI22, 4
       inverters) and 2 of cluster 10 (1 OAI22, 1 inverter)
     - 48 on the 16 copy gates
     - 61: 16 new, 22 with a branch, 23 routed again
     - M1, V1, M2, V2, M3, V3, M4
   * - ``dpe_quad`` (spine)
     - 0
     - 23: 20 of cluster 1 and its tie-high cell (4 NAND2, 4 NOR2, 2 OAI22,
       one as a NOR2 and one as a NAND2, 2 AOI22, 4 inverters, 2 buffers, 2
       XOR2 as inverters), and 2 OAI22 of cluster 11, whose outputs the
       buffers repeat
     - 48 on the 16 copy gates
     - 69: 22 new, 25 with a branch, 22 routed again, and one stub cut
       (``toward_zero``'s buffered copy, wired on M5)
     - M1, V1, M2, V2, M3, V3, M4

No clock or power net is among the nets routed. The fix uses no spare
register, so the distance from a register to the nearest unused spare
register is release 2.1's (21.1 um and 37.0 um). The old next-state gates of
the sticky registers, the inverters that fed the copies' core-side values
and the gates of the old copy enables keep their inputs, and none of them
drives a register any more.

Between the release 2.1 and 2.3 hand-offs (release-2.3's hand-off of
release 2.1 against checks-2.3), no clock arrival at the SRAMs or the tiles
moved by more than 0.1 ps at SS or FF, and the worst flat setup at SS
(+27.3 ps) and hold at FF (+12.5 ps) are the same.


.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - South
     - ``clk``, ``rst_n``, ``stream_*``, ``load_*``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_*``, ``scan_en``, ``scan_in`` (389)
     - 188 on M5, 201 on M7
   * - North
     - ``result_*``, ``ring_out_*``, ``scan_out`` (706)
     - 340 on M5, 366 on M7
   * - East, west
     - none
     -

The pins stand 0.4 um apart, centred on the spine. The quad routes signals on
M1 to M7 and carries its power mesh on M8 and M9 over its whole outline, so
the chip routes nothing across it. Its tiles stand flush with its west and
east edges, so the chip keeps any spacing it needs between quads.

Supply and drop
---------------

The quad has one supply pair, VDD and VSS, at 0.70 V typical, with the timing
corners at 0.63 V (SS) and 0.77 V (FF) on the cells. Its supply pins are the
M9 straps of its mesh, 1.6 um wide, VSS at 4.0 + 7.2k um and VDD at
6.6 + 7.2k um from the lower left corner in x, with M8 straps at the same
offsets in y.

Static drop inside the quad is limited to 3% a rail (21 mV at 0.70 V): 1% in
each tile and 2% from the bumps to the tiles' pins and the spine's cells.
Sign-off's drop check gave 0.50% (VDD) and 0.46% (VSS) in the tile, and 1.55%
(VDD) and 1.27% (VSS) in the quad with the bump pattern below (release-2.0
sign-off), so the two levels together drop at most 2.05% (VDD). At 938 ps
release 1.2 dropped 0.41% and 0.42% in the tile and 1.33% and 1.08% in the
quad (release-1.2 sign-off), and the rise follows the clock. The timing takes
the corner voltage at every cell and no drop, so the quad's 3% is its own
budget, and whatever the chip's grid drops up to the bumps comes on top and is
the chip's budget.

Bumps
-----

The pattern assumes a micro-bump rule of 20 um pads at least 40 um apart,
centre to centre. Quads abut in the chip, so the rule holds across their
edges too, and no bump centre lies within 20 um of the quad's edge. The chip
must offer that rule, or a coarser pattern is needed and the drop must be
read again.

* Seven rows 36 um apart, from y = 34.8 um. In each row a bump comes every
  43.2 um (six strap pairs), alternating between VDD and VSS, and every
  other row is shifted by 21.6 um.
* Each bump sits on an M9 strap of its own rail (VDD straps at 6.6 + 7.2k um,
  VSS at 4.0 + 7.2k um), so a VSS bump stands 2.6 um left of the regular
  pattern. Any two bumps are at least 40.6 um apart.
* 21 bumps a rail, 42 in all. ``python3 scripts/bump_sources.py --list``
  prints every centre, in um from the quad's lower left corner.
* Each pad feeds the three M9 straps of its rail that it covers. The
  sign-off configuration places the sources that way.

Power to expect
---------------

From record-2.1's hand-off report (``reports/power.rpt``), on the routed
netlists of both levels at TT (0.70 V, 25 C) and 1,200 MHz, with the activity
of the testbench's workload:

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - SRAMs
   * - Full load, 539 to 3,037 ns of the workload
     - 111.2 mW (20.8 to 24.3 mW a tile, 20.9 mW in the spine)
     - 68.3 mW (17.1 mW a tile)
   * - Idle (stream valid low, weights resident), 3,076 to 3,909 ns
     - 2.03 mW, 1.8% of full load
     - 2.58 mW

The SRAM column is the power of the kit's SRAM view, with the switching power
of the read data nets (0.30 mW a tile) counted. Release 2.0 gave 112.8 mW of
standard cells at full load and 1.65 mW (1.5%) in idle (release-2.0
hand-off). In release 2.1 idle rose by 0.38 mW, 0.06 mW in each tile and
0.14 mW in the spine. The spine's rise is mostly in its clock group (0.65
against 0.54 mW), which now also clocks its 24 spare registers in idle,
since they hang on its ungated tree. The specification splits the rise
(thresholds and idle power of release 2.1). Releases 2.2 and 2.3 are
metal-only and cannot change either figure.
Release 1.2 gave 97.4 mW of standard cells at full load and 1.4% in
idle at 1,066 MHz (release-1.2 hand-off). Since release 2.0 the load capture
register is clocked in every cycle in which the load port is ready, idle
ones included (specification, spine gates).

We plan each tile's SRAMs at 26.2 mW at full load. That is the
specification's estimate at 1,200 MHz of 4.5 mW for each 256x64 and 7.9 mW
for the 256x128 (25.9 mW), plus the 0.30 mW of the read data nets. In idle
the SRAM clocks are gated and the SRAMs draw only leakage (0.64 mW a tile by
the view). A quad then takes about 216 mW at full load (111.2 mW of standard
cells and 105 mW of SRAMs), or about 13.8 W for the 64 quads of the
accelerator.

* The view's 3.4 mW a macro is a placeholder and not a figure of these
  macros. The kit gives every fakeram the same clock energy (1.345 pJ per
  clock edge) and the same leakage whatever its size, and its 256x128 draws
  no more than a 256x64. The specification's estimate is the larger for
  every macro.
* Sign-off's figure (67.12 mW a tile, 288.9 mW for the whole quad,
  record-2.1 sign-off, against 67.55 and 290.4 mW in release-2.0 sign-off)
  is the view's power plus the specification's estimate for each macro,
  because the sign-off command adds the estimate on top of what the view
  states. It counts each macro twice. The estimate
  stands in the locked limits and the rule is the command's, so the project
  cannot change that figure. The static drop above was signed off at it and
  keeps its margin at the planning figure.

``reports/power.rpt`` splits each window by level (each tile and the spine)
and by group (sequential, combinational, clock, SRAM). With the stream idle
the tiles' clock gates are shut, and only the trunk, the ungated branches and
leakage draw power. Leakage rises several times at 100 C, which no report
here covers.

Estimates
---------

The kit's SRAMs have a typical Liberty view only. Every figure that rests on
it is an estimate:

* every timing path into or out of an SRAM, at every corner, although each
  takes a 10% derate both ways;
* every power figure, since the SRAMs' pin loads and macro power come from
  that view;
* the static drop, in which the SRAMs' current rests on that view.

Not checked
-----------

* The SRAMs' layouts: the kit has none, so DRC and LVS see empty cells where
  the macros stand.
* Timing with drop: no corner lowers the voltage by the measured drop.
* Power at SS or FF, and leakage at 100 C: the power check runs at TT only.
* Dynamic drop and electromigration: the sign-off's drop check is static, and
  no other run covers them.
* The quad's timing views against its flat timing: they come from the routed
  quad, but no run has timed a parent with them or compared their arcs with
  the flat paths.
* The quad inside a chip's bump grid: the bumps of the sign-off run feed the
  quad's mesh alone.
