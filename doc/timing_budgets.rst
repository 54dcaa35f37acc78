Timing budgets
==============

The quad is timed at two levels. Each tile is signed off alone against one
set of port budgets that holds in all four placements, and the quad is signed
off with the tile as a hardened block. This note derives the tile's budgets
from the floorplan, adds the budgets of the quad's ports that the limits leave
open, and states what chip integration must give the quad's clock pin. The
constraints are in ``constraints/`` (one file per level and mode) and the
budgets are restated for sign-off in ``signoff/dpe_tile.toml`` and
``signoff/dpe_quad.toml``.

Common settings
---------------

Both levels use the same clock settings and derates in every mode. Only the
tile holds SRAMs, so only its constraints carry the SRAM derate.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 833 ps
     - 10 ns
   * - ``ring_clk`` period
     - 10 ns
     - 10 ns
   * - Uncertainty (setup, hold)
     - 28 ps, 8 ps
     - 28 ps, 8 ps
   * - Derate on cells and nets
     - 5% early and late
     - 5% early and late
   * - Derate on the SRAM macros (tile)
     - 10% early and late
     - 10% early and late
   * - ``scan_en``
     - held at 0
     - bound of 833 ps from the quad pin

The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) have a typical view only,
so they take the 10% derate at every corner, and every figure that passes
through them is an estimate. ``scan_en`` is static in operation, so the
functional mode holds it at 0 by case analysis. The shift mode times it with
a bound from the pin, derived below under "Scan enable".

Reference arrival
-----------------

Port delays at both levels count from the mean clock arrival at that level's
own registers, not from the clock pin. The SDCs take it from
``at_mean_arrival``, which names the register nearest the mean as the
reference pin once the tree is built, and which gives the ideal clock before
that. Sign-off holds every register on a port path within 5% of the period
(42 ps for ``clk``) of that mean.

.. list-table::
   :header-rows: 1

   * - Level
     - Reference for port delays
     - Planned insertion at SS
     - Built, SS mean
   * - ``dpe_tile``
     - mean arrival at the tile's registers
     - about 200 ps from the tile's ``clk`` pin
     - 212.3 ps
   * - ``dpe_quad``
     - mean arrival at the spine's registers
     - about 350 ps from the quad's ``clk`` pin
     - 340 to 349 ps by clock gate, 345.7 ps over the port registers

The built figures are those of run release-2.0: the flow's final clock
reports of the routed layouts, and for the quad's port registers the mean of
sign-off's clock check.

Because the budgets leave the insertion delay out, the clock pin of a level
must receive its clock early by that level's own mean insertion:

* Chip integration must give the quad's ``clk`` pin an early clock by the
  quad's mean insertion at each corner, about 346 ps at SS as built. The
  figure of record is sign-off's ``clock_latency_ns`` and
  ``clock_arrival_clk_func_CORNER_ns``. The chip's tree is balanced to the
  quad's registers, not to its clock pin. The same holds for ``ring_clk``.
* Inside the quad, each tile's ``clk`` pin is reached about 126 ps after the
  quad pin (117.3 to 135.0 ps at SS), and the tile's registers, about 212 ps
  further on, land near the spine's mean arrival. A tile budget is then a
  time after the same edge as the spine registers that launch or capture it.

Floorplan distances
-------------------

The quad is 290.25 x 285.66 um, with a south bar of 9.984 um, two rows of
tiles 126.36 um tall with an 8.232 um channel between them, and a north bar
of 14.724 um. The spine is 36.018 um wide, so its centre line lies about 18 um
from the spine-facing edge of each tile. The tile pins are spread at an even
pitch along the whole of that edge, load pins at the south end, then the
column, sum and ring pins. North and south tiles share one pin order (the
east tiles are mirrored in x only), so a pin that is near the spine centre
in a south tile is far from it in a north tile, and the budgets must cover
the longest route in any placement.

The interfaces between spine and tile, by the stage of the spine that drives
or captures them (interface specification, cycle rules between spine and
tile):

.. list-table::
   :header-rows: 1

   * - Interface
     - Spine register
     - Planned longest, shortest route
     - As placed, longest, shortest
   * - ``col_*`` (broadcast)
     - centre, at edge 1
     - 150 um, 24 um
     - 262 um, 5 um
   * - ``ld_*`` (steered beat)
     - centre steer register, at edge a + 1
     - 285 um, 25 um, estimated from the south bar
     - 214 um, 14 um
   * - ``wake``
     - south bar, at edge 0 (or a)
     - 285 um, 25 um
     - 157 um, 11 um
   * - ``sum_*`` (capture)
     - centre, at edge 11
     - 150 um, 24 um
     - 142 um, 2 um
   * - ``col_ready``, ``ld_ready``, ``ld_busy``
     - centre capture
     - 285 um, 25 um, estimated to the south bar
     - 194 um, 16 um
   * - ``ld_pending``
     - south bar (``stream_ready`` and the grant register)
     - 285 um, 25 um
     - 155 um, 15 um

The planned routes ran from the spine's centre line, half way up the quad,
or from the middle of the south bar. The plan's estimate took ``ld_*`` and
the status bits along the longer route from the south bar, which covers the
centre stage too. The placed figures are the Manhattan
distances between each register and the tile pin that it drives or takes,
over all bits and all four tiles, in the routed quad of build
layout-87394b2, which the release build repeats. The flow gives the spine's
registers no region, so the placer puts the centre stage that drives
``col_*`` and ``ld_*`` at the spine's south end, next to the south bar, and
the sum capture in the spine's north half. That makes the column bus to the
north tiles the longest route. A placement band at the spine's centre took
that route to 146 um in a trial, but overflowed the routes below it on
another netlist, and the column paths into the north tiles meet setup by
140 ps or more without it (runs/quad_hold.rst).

The broadcast drives four tile pins from one register whatever the pin's
place along the edge. The tile width does not enter these budgets, because
every tile pin faces the spine and the routes run along it.

Route estimates
---------------

Before the layout we timed each planned route in OpenSTA with
``scripts/estimate_port_paths.py``: an
``SDFHx2`` launch register, a ``BUFx4`` repeater every 70 um on M5 and M4
with the platform's layer RC, the tile's ``BUFx2`` port buffer and 10 um of
wire to an ``SDFHx1`` capture register at the tile's pins, LVT cells, 5%
derates and ideal clocks. The other three broadcast branches load the
broadcast register as a lump. All times are in ps from the launch clock edge.

.. list-table::
   :header-rows: 1

   * - Route
     - SS at tile pin
     - SS at capture
     - SS setup
     - FF at tile pin
     - FF at capture
     - FF hold
   * - ``col_*``, longest
     - 256
     - 289
     - 29
     - 123
     - 139
     - 2
   * - ``col_*``, shortest
     - 119
     - 162
     - 30
     - 54
     - 75
     - 2
   * - ``sum_*``, longest
     - 113
     - 227
     - 36
     - 52
     - 110
     - 1
   * - ``sum_*``, shortest
     - 104
     - 105
     - 35
     - 49
     - 50
     - 2
   * - ``wake``, ``ld_*``, longest
     - 340
     - 376
     - 20
     - 164
     - 181
     - 2
   * - ``wake``, ``ld_*``, shortest
     - 78
     - 112
     - 29
     - 37
     - 54
     - 2
   * - status to the south bar, longest
     - 116
     - 349
     - 37
     - 52
     - 173
     - 0
   * - status to the south bar, shortest
     - 104
     - 106
     - 35
     - 49
     - 50
     - 2

These are estimates from a hand-built route and not from a layout. They take
``wake`` and ``ld_*`` both from the middle of the south bar, the longest that
either can be in the plan, and the status bits to the south bar.

Tile budgets
------------

Every input of the tile is registered at its pins and every output leaves
from a register at its pins, so the tile needs little of the cycle at its
ports and the spine needs most of it for the long routes. We split each
interface so that both sides keep a margin of the same order.

Inputs on ``clk`` (setup at SS):

* The spine needs the route to the tile pin, at most 340 ps by the estimate
  (``wake`` from the south bar to the farthest pin), plus 30 ps for its
  launch register to lie ahead of the tile's mean. That is 370 ps.
* The tile needs the pin buffer and wire (36 ps), the register's setup
  (29 ps), one gate ahead of some port registers (40 ps, such as the OR of the
  gate enable), 30 ps for its port register to lie ahead of its mean, and the
  28 ps of uncertainty. That is 163 ps, so at 833 ps the input delay may
  reach 670 ps.
* We keep the input delay at 550 ps, as at 938 ps. The spine's share does
  not depend on the period, so it keeps 180 ps on ``wake`` and ``ld_*`` and
  264 ps on ``col_*``. The tile keeps 120 ps, against 225 ps at 938 ps.

Outputs on ``clk`` (setup at SS):

* The tile needs its register and port buffer (116 ps), 30 ps of offset from
  its mean and the uncertainty, 174 ps, so at 833 ps the output delay may
  reach 659 ps.
* The spine needs the route from the tile pin (233 ps to the south bar, which
  ``ld_pending`` takes straight into ``stream_ready`` and the grant
  register), the capture register's setup (37 ps), the uncertainty, 30 ps of
  skew and about 60 ps of logic where the four tiles' status bits are
  combined. That is 388 ps. The sums need 208 ps.
* We keep the output delay at 500 ps. The spine keeps 112 ps on the status
  bits and 292 ps on the sums, and the tile keeps 159 ps, against 264 ps at
  938 ps.

Clock-gate enables inside the tile (setup at SS):

* The root gate takes its enable from the ungated gate register beside it,
  so that path is a register-to-gate path of one cycle.
* The gates that synthesis inserted take their enables from the tile's own
  registers, except the gate of the column input register, whose enable is
  ``col_valid`` straight from its pin. That enable has the cycle less the
  550 ps input delay, less the gate's lead on the registers' mean arrival,
  its setup and the uncertainty. At 938 ps the flat run gave it +323.4 ps,
  and at 833 ps the flat run of release 2.0 gives +171.3 ps (the hand-off's
  flat timing report, enables of class tile_input), so it needs no register
  of its own. That is 47 ps less than the +218 ps that the 938 ps figure
  gave less the 105 ps between the periods, for reasons not read further.

The 2.0 layouts are also timed flat at 938 ps with the same budgets in
picoseconds, which moves every setup slack that does not cross a port by the
105 ps between the periods and leaves the ports' shares as they are.

Hold between spine and tile registers (FF):

* The earliest input reaches a tile pin 37 ps after its launch clock
  (``wake`` from the south bar to the nearest pin). With an input ``-min`` of
  10 ps the tile's mean arrival may lag the spine's launch registers by up to
  27 ps. Inside the tile the pin buffer adds at least 17 ps against a hold
  of 2 ps and 8 ps of uncertainty, so a port register may lie up to 16 ps
  after the tile's mean without a hold buffer.
* The earliest output leaves a tile pin 49 ps after its register's clock.
  With an output ``-min`` of -20 ps the tile must hold its outputs until
  28 ps after its mean, which leaves its port registers 20 ps ahead of the
  mean. The spine's capture register needs 2 ps of hold and 8 ps of
  uncertainty, so it may lag the tile's mean by up to 19 ps.
* The quad's tree must therefore keep the tile's port registers and the
  spine's broadcast and capture registers within about 15 ps of each other at
  FF (about 30 ps at SS). Any more skew costs hold buffers on that side.

As built, the quad's balance step holds the latest register of the spine
and the latest of the tiles together at SS, but within each level the
registers spread over tens of picoseconds, so hold is repaired on many paths
between spine and tile. The repair mends only ends that miss its margin, 17
ps in the quad and 15 ps in the tile (runs/quad_hold.rst), and hold buffers
take 5.73% of the quad's standard-cell area and 2.58% of the tile's. Figures
of the release 2.0 build at 833 ps (run release-2.0):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
     - Source
   * - ``dpe_tile`` alone
     - +35.3 ps
     - +14.4 ps
     - sign-off
   * - ``dpe_quad`` with the tile's timing views
     - +7.3 ps
     - +15.5 ps
     - sign-off
   * - both levels flat
     - +11.0 ps
     - +15.0 ps
     - flat timing script
   * - both levels flat, clk at 938 ps
     - +116.0 ps
     - +15.0 ps
     - flat timing script, 938 ps bin

The paths between spine and tiles hold more. In the flat run the least
slack across that boundary is +111.3 ps of setup at SS (into ``u_tile_nw``)
and +38.1 ps of hold at FF (into the spine). The flat run's worst setup,
+11.0 ps, is a load port register (``load_last`` into
``u_load_steer.in_record``).

``ring_clk`` ports run at 10 ns. A ring hop from one node's exit register to
the next node's entry register crosses at most about 300 um, or about 0.4 ns
at SS. With 6 ns on each side, the tile keeps about 4 ns inside and 2 ns are
left for the hop. The ring reset follows the ring data.

The synchronized resets (``rst_n`` on ``clk``, ``ring_rst_n`` on
``ring_clk``) arrive from the spine's reset pipeline and are timed as inputs
of their clocks. ``tile_id`` is tied in the spine but feeds registers of both
clocks, so it takes a bound of one core cycle and no budget. Scan ports follow
the data of their chain's clock, bit 7 on ``ring_clk``.

.. list-table:: Tile budgets (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input ``-max``, ``-min``
     - Output ``-max``, ``-min``
   * - ``wake``, ``col_valid``, ``col_bubble``, ``col_fold``, ``col_data``,
       ``ld_valid``, ``ld_first``, ``ld_last``, ``ld_data``, ``rst_n``,
       ``scan_in[6:0]``
     - ``clk``
     - 0.550, 0.010
     -
   * - ``scan_en``
     - ``clk``
     - held at 0 (``func``); 0, with a bound of 0.460 and no hold check
       (``shift``)
     -
   * - ``col_ready``, ``ld_ready``, ``ld_pending``, ``ld_busy``, ``sum_*``,
       ``scan_out[6:0]``
     - ``clk``
     -
     - 0.500, -0.020
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``, ``scan_in[7]``
     - ``ring_clk``
     - 6.0, 0.010
     -
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[7]``
     - ``ring_clk``
     -
     - 6.0, -0.020
   * - ``tile_id``
     - none
     - bound of 0.833, no hold check
     -
   * - every port, ``shift`` mode
     - both
     - 4.0, 0.010
     - 4.0, -0.020

Every input is driven by a ``BUFx2_ASAP7_75t_L`` (a spine repeater in front of
the pin) and each clock by a ``BUFx4_ASAP7_75t_L`` (the quad's trunk tap).
Every output carries 10 fF, which is about 50 um of spine wire to the first
repeater and that repeater's input. The clock drivers are left out when the
tile's timing views are written (``TILE_VIEWS`` set in the environment),
because the model would count them into every arc.

Quad budgets
------------

The stream, load and result budgets come from the limits: 375 ps in and out
on ``stream_*``, 515 ps on ``load_*``, 420 ps out on ``result_*``, with
``-min`` of 0 and ``BUFx2_ASAP7_75t_L`` and 4 fF at the pins. The operand
buffer, the load capture and the result registers stand near their pins.
The fabric outside does not get faster with the clock, so at 833 ps the
budgets leave the quad 458 ps of the cycle on ``stream_*``, 318 ps on
``load_*`` and 413 ps on ``result_*``.

The 318 ps of the load port must hold the pin buffer, the framing logic and
the setup of the south bar's registers, which stand near the spine's mean
arrival. No clock-gate enable is taken from these pins. The load capture
gate sits ahead of its registers in the tree, so an enable decoded from
``load_valid`` and ``load_first`` had only 318 ps less that lead (about
-90 ps at 833 ps). The gate now opens on the registered ``load_ready``, and
the capture register takes a word in every cycle while the port is ready.
Only ``capture_valid``, an ungated register, marks a beat of a record.

The other ports take these budgets:

* ``ring_in_*`` and ``ring_out_*`` take 6 ns each, as a tile's ring ports
  do, which leaves 2 ns for the route between neighbouring quads.
* ``scan_en`` is held at 0 in the functional mode. The shift mode bounds it
  from the pin (below, "Scan enable").
* The ``clk`` scan bits take 150 ps in the functional mode.
  The longest route from the south pins to a tile pin is that of ``wake``
  with a port buffer, about 370 ps, and 150 + 370 ps is within the tile's
  550 ps. On the way out a tile has its chain's last bit at its pin by
  333 ps after the mean (the cycle less its 500 ps output delay), and the
  route to the north pins takes about 260 ps, so 150 ps outside and the
  uncertainty leave 62 ps at 833 ps.
* The ``ring_clk`` scan bits (7, 15, 23, 31 and 39) take 3 ns.
* In the shift mode every port takes 3 ns, against the tile's 4 ns.
* ``rst_n`` and ``ring_rst_n`` are asynchronous. Each enters only its
  ``reset_sync``. Each takes an input delay of 0 on the clock of its
  synchronizer, so that the synchronizer's first stage is a timed endpoint,
  and a bound of one core cycle from the pin, with no hold check.

.. list-table:: Quad budgets (ns)
   :header-rows: 1

   * - Ports
     - Clock
     - Input ``-max``, ``-min``
     - Output ``-max``, ``-min``
   * - ``stream_data``, ``stream_fold``, ``stream_valid``, ``stream_ready``
     - ``clk``
     - 0.375, 0
     - 0.375, 0
   * - ``load_data``, ``load_first``, ``load_last``, ``load_valid``,
       ``load_ready``, ``load_busy``
     - ``clk``
     - 0.515, 0
     - 0.515, 0
   * - ``result_valid``, ``result_mask``, ``result_data``
     - ``clk``
     -
     - 0.420, 0
   * - ``scan_in``, ``scan_out`` (``clk`` bits)
     - ``clk``
     - 0.150, 0
     - 0.150, 0
   * - ``scan_en``
     - ``clk``
     - held at 0 (``func``); 0, with a bound of 0.833, 0.373 to the tile pins,
       and no hold check (``shift``)
     -
   * - ``scan_in``, ``scan_out`` bits 7, 15, 23, 31, 39
     - ``ring_clk``
     - 3.0, 0
     - 3.0, 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 6.0, 0
     - 6.0, 0
   * - ``rst_n``
     - ``clk``
     - 0, with a bound of 0.833 and no hold check
     -
   * - ``ring_rst_n``
     - ``ring_clk``
     - 0, with a bound of 0.833 and no hold check
     -
   * - every port, ``shift`` mode
     - both
     - 3.0, 0
     - 3.0, 0

Scan enable
-----------

``scan_en`` drives the scan enable of every scan flop and the test enable of
every clock gate, 5,448 flops and 166 gates in each tile and 3,563 flops and
8 gates in the spine. The tester changes it only while the shift clocks are
stopped (integration notes, scan), and the scan shift simulation asserts
that rule, so it needs neither a hold check nor a budget against a clock
edge. The shift mode times it as the quad's resets are timed: an input delay
of 0 at the quad pin on ``clk``, and a bound of one core cycle (833 ps, the
limits' longest ``set_max_delay``) with ``-ignore_clock_latency`` from the
pin to every scan enable and clock-gate test enable of both clocks. With its
case analysis gone, the shift mode also times the functional paths at 10 ns,
and its scan muxes are live.

Each level is signed off alone, so we split the bound at the tile's
``scan_en`` pin, with one tile share for all four placements. The spine's
part runs from the quad pin to each tile pin.

In release 2.0 neither level had a target for this tree, because the
layout flow put a setup false path on ``scan_en``, and repair buffered the
net for slew and fanout alone, in long strings of buffers. Measured on its
routed layouts at SS with the shift constraints:

.. list-table::
   :header-rows: 1

   * - Path, release 2.0, SS
     - Delay
   * - Quad pin to ``u_tile_sw``, ``u_tile_se``, ``u_tile_nw`` pin
     - 705.7, 746.1, 818.4 ps
   * - Quad pin to ``u_tile_ne`` pin
     - 1,251.4 ps
   * - Quad pin to the latest spine flop (``captured_format[3]``)
     - 1,749.9 ps
   * - Tile pin to the latest tile flop (``u_loader.staged_weights[1]``)
     - 1,313.9 ps
   * - Tile pin to the root gate's test enable
     - 453.5 ps

These figures cannot set the split, since the route to the north-east tile
alone takes more than the cycle. We take the spine's part from the route
instead, as for the other tile inputs. The longest route from the south pins
to a tile pin is about 340 ps at SS by the route estimates, counted from a
launch register whose clock-to-output delay the pin's driver replaces, so
about 330 ps. We add 43 ps (13%) for the branches that the same tree drives
into the spine's own flops and gates, which gives 373 ps to the tile pins.
The tile keeps the rest, 460 ps from its pin to its flops and gates, setup
included.

.. list-table::
   :header-rows: 1

   * - Level
     - Bound from the pin
     - Constraint
   * - ``dpe_quad``
     - 833 ps to the spine's flops and gates, 373 ps to each tile's
       ``scan_en`` pin
     - shift SDC of the quad
   * - ``dpe_tile``
     - 460 ps to the tile's flops and gates, from 0 at its pin
     - shift SDC of the tile
   * - both levels flat
     - 833 ps
     - flat timing script

Run scan-b, a build with these bounds on release 2.0's netlists, built both trees
to them. Slack at SS in the shift mode, and flat across both levels:

.. list-table::
   :header-rows: 1

   * - Bound
     - Release 2.0 layouts
     - Trial build
   * - Quad pin to the tile pins, 373 ps
     - 1,251.4 ps of route (about -878 ps)
     - +105.5 ps (``u_tile_se``, 265.9 ps of route)
   * - Quad pin to the spine's flops and gates, 833 ps
     - -942.3 ps
     - +142.1 ps
   * - Tile pin to the tile's flops and gates, 460 ps
     - -919.4 ps
     - +105.0 ps
   * - Flat, quad pin to every flop and gate, 833 ps
     - -1,807.7 ps (``u_tile_ne``)
     - +139.8 ps (spine), +205.8 ps (worst tile)

The spine's route to the four tile pins took 215.9 to 265.9 ps, so the 373 ps
keep about 100 ps in hand, and the tile's tree reached its latest flop
280 ps after its pin.

The tile's timing views carry no arc for ``scan_en``. A view's setup arc
counts from the tile's clock pin, and with the clock latency left out the
quad would read it about one tile insertion (212 ps) short. The quad's
bound to the tile pins takes its place. The layout flow's variant of the
functional constraints (``FLOW_SCAN_FREE``) carries the same bounds and no
hold check from ``scan_en``, so that both trees are built to them. In that
variant the tile gives ``scan_en`` the input delay of 0 that its bound
assumes, not the 550 ps of the other spine inputs.

Exceptions
----------

Every exception has its reason beside it in the SDC. There is no false path
on setup.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels
     - Reason
   * - ``set_max_delay 833 -ignore_clock_latency`` between ``clk`` and
       ``ring_clk``, both ways, with ``set_false_path -hold``
     - both
     - The ring handshakes pass two-flop synchronizers and their data is held
       until the far side has taken it. One core cycle keeps the data settled
       ahead of the synchronized request that reads it.
   * - ``set_max_delay 833 -ignore_clock_latency`` from ``rst_n`` and
       ``ring_rst_n``, with ``set_false_path -hold``
     - quad
     - Asynchronous resets that enter only their synchronizers. Each has an
       input delay of 0 on its synchronizer's clock, so that the first stage
       is a timed endpoint that the bound applies to.
   * - ``set_max_delay 833 -ignore_clock_latency`` from ``tile_id``, with
       ``set_false_path -hold``
     - tile
     - A strap tied in the spine that feeds registers of both clocks.
   * - ``set_case_analysis 0`` on ``scan_en``
     - both, ``func``
     - Static in operation. It rises only for scan, and the shift mode
       times it. The layout flow leaves it free instead, with the shift
       mode's bound, so that hold is repaired on the shift paths and the
       tree is built to the bound.
   * - ``set_max_delay -ignore_clock_latency`` from ``scan_en`` (833 ps in
       the quad, 373 ps of it to the tile pins, 460 ps in the tile), with
       ``set_false_path -hold``
     - both, ``shift``
     - The tester changes ``scan_en`` only while the shift clocks are
       stopped, which the scan shift simulation asserts. It has an input
       delay of 0 on ``clk``, so that its loads are timed endpoints that the
       bound applies to.
   * - 10% derate on the SRAM cells
     - tile
     - Typical view only.
