Closing the 1,200 MHz grade
===========================

Release 1.2 signed off at 938 ps with +36.1 ps of setup in the tile, +13.2 ps
in the quad and +14.5 ps flat. With the same netlists that is about -69, -92
and -90 ps at 833 ps. We worked the levers of the grade in order, each judged
at placement from the worst path of every unit, and ran every stage to the
routed layout once a lever had been read. The flow's figures are setup at SS
and hold at FF, with scan flops, clock gates, 5% derates and the 28 ps and
8 ps of uncertainty, on estimated wires up to global route and on extracted
wires after it. The unit figures are the worst setup slack at the registers
of each unit (the stage reports' "worst setup slack by unit", added in
f05d0e4).

Runs
----

All runs are to GDS on 8 threads, except where a run stopped.

* grade-a: commit cb629f7, every SDC and both design files at 833 ps, the
  RTL, flow and budgets of release 1.2, tile to placement.
* grade-b: commit f05d0e4, ``scan_en`` held at 0 in the functional mode and
  the load capture gate opened by ``load_ready``, both levels to GDS, then
  ``signoff run`` on each level. The working build of the same sources,
  without the unit report, gave the same DEFs.
* gate-a: a worktree of f713cc8, ``scan_en`` held at 0 but the load capture
  gate still enabled from the load pins, both levels. The quad stopped at
  global route.

Lever 1: synthesis and layout at 833 ps
---------------------------------------

Synthesis at 833 ps estimated the tile at +3 ps, 26,253 cells, with its
latest path from a multiplier's exponent sum into the adder tree's maximum.
Placed (grade-a), the tile missed by 59.9 ps with 79.6 ns of total negative
slack. Every failing end was a scan enable:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_loader.staged_weights[6]$_DFFE_PP_
                         550.0  550.0 v input external delay
   ...      21   24.8   46.0   47.1  786.4 v rebuffer4739/Y (BUFx5_ASAP7_75t_SL)
                               -59.9   slack (VIOLATED)

``scan_en`` enters with the tile's 550 ps input budget and fans out to
5,448 scan flops and 165 gate test enables, so it leaves the scan flops'
setup of 76 ps less than 200 ps for its buffer tree. No functional path was
behind it.

Lever 4: ``scan_en`` held at 0
------------------------------

``scan_en`` is static in operation, so the functional SDCs hold it at 0 by
case analysis (f713cc8). The flow and synthesis leave it free with no setup
check from it (``FLOW_SCAN_FREE``), so that hold is still repaired on the
chains' shift paths. Placed (grade-b), the tile had +33.2 ps and no failing
end.

.. list-table:: Tile, worst setup slack by unit (ps), grade-b
   :header-rows: 1

   * - Unit
     - Placed
     - Routed
   * - ``u_adder_tree``
     - +33.2
     - +31.3
   * - ``u_loader``
     - +59.8
     - +46.6
   * - ``g_lane[*]`` (multipliers)
     - +63.1
     - +71.0
   * - ``u_crossbar``
     - +77.2
     - +93.1
   * - ``u_fetch``
     - +116.6
     - +50.8
   * - ``u_clock_control``
     - +137.2
     - +93.0
   * - tile's own registers (sum ports, segment ends)
     - +193.6
     - +51.6
   * - SRAMs (``g_value_sram[*]``, ``u_metadata_sram``)
     - +248.9, +249.7
     - +199.6, +76.5
   * - ``u_ring_node``
     - +340.4
     - +192.3

The tile went on to GDS: +20.1 ps after the clock tree, -5.9 ps at global
route before detailed routing (no overflow), and +31.3 ps setup with
+15.0 ps hold routed. Sign-off of that layout gave +35.3 ps setup at SS and +14.4 ps hold at FF, with every check
passing but the record, whose figures were release 1.2's.

Tried and dropped: timing ``scan_en`` in the shift mode. The shift mode's
budget of 4 ns (3 ns at the quad) on every port cannot meet the one-core-cycle
bound that the crossings put on paths from ``clk`` into the ring chain's
registers. A false path on those paths failed sign-off's constrained check
("clk to ring_clk: no bound on the paths to u_ring_node.control_copy[0]...
/SE and 43 more") and a longer bound breaks the limit of 0.833 ns on
``set_max_delay``. The shift mode keeps ``scan_en`` at 1.

Lever 2: the load capture gate
------------------------------

Release 1.2's flat report put the quad's worst path at the enable of the
load capture gate, decoded from ``load_first`` and ``load_valid`` at the
load port's 515 ps budget, behind a hold buffer, into a gate clocked about
85 ps ahead of its registers: +14.5 ps at 938 ps, about -90 ps at 833 ps.
Resynthesized at 833 ps (gate-a), the path took SLVT cells and an
``ICGx8DC`` and no hold buffer:

.. code-block:: text

   Startpoint: load_first (input port clocked by clk)
   Endpoint: u_load_steer.u_capture_gate.u_cell (rising clock gating-check end-point clocked by clk)
    515.0  872.9 ^ input external delay
     25.4  964.4 ^ remap4335/Y (OR2x6_ASAP7_75t_SL)
    265.1 1098.1   clock network delay (propagated)
    -85.5  984.6   library setup time
            16.2   slack (MET)

The margin rested on the hold repair leaving that pin path alone, which it
had not in release 1.2. The gate now opens on the registered ``load_ready``
(82f0826), so no gate enable is taken from a pin. The capture register then
takes a word in every cycle while the port is ready, and ``capture_valid``
alone marks a record's beat. The bench passed all 16 items at 833 ps.

.. list-table:: Quad, worst setup at SS (ps)
   :header-rows: 1

   * - Run
     - Capture gate enable
     - Placed
     - After the tree
     - Global route
     - Routed
   * - gate-a
     - from ``load_first``, ``load_valid``: +16.2 after the tree, +16.5 at
       global route
     - -24.6 (``result_data[48]``)
     - +9.1
     - +11.5, overflow 1, stopped
     - not reached
   * - grade-b
     - from ``load_ready``, a register
     - +17.0
     - +11.6
     - +29.4, no overflow
     - +6.2 (flow), +7.3 (sign-off)

With the gate's enable off the pins, the quad's worst paths are the load
port's 318 ps into the south bar's registers: ``load_last`` into
``u_load_steer.in_record`` (+7.3 ps in sign-off), ``load_valid`` into
``load_busy`` (+20.0 ps) and into the stream buffer's ``wake`` registers
(+21.5 ps). The path into ``in_record`` carries a hold buffer and a buffer
(123 ps), put in by the hold repair against the port's minimum input delay
of 0, and the register's clock arrives 44 ps ahead of the reference.

Levers 3, 5, 6 and 7
--------------------

None of these was needed to close, and no path called for them:

* Gate enables (lever 3). The root gates' enables come from the ungated
  register beside each gate. The ``col_valid`` enables keep the cycle less
  the 550 ps budget and the gate's lead, about +218 ps by release 1.2's
  flat figure. The flat report of release 2.0 gives each class.
* SLVT (lever 5). Synthesis and repair at 833 ps chose SLVT by themselves:
  9.0% of the tile's cells and 8.1% of the spine's after routing, against
  4.8% and 4.7% at placement and release 1.2's 7.3% and 6.4%. No cell was
  swapped by hand.
* RTL (lever 6). Every unit met 833 ps placed and routed, the adder tree
  nearest at +31.3 ps routed. The RTL is unchanged but for the load
  capture gate.
* Clock (lever 7). The quad's balance step ended with the tiles' latest
  register 3.7 ps after the spine's at SS (12.3 ps at FF), within its aim
  of 8 ps, against release 1.2's 9.9 ps.

Levers at a glance
------------------

"Before" is release 1.2 (run release-1.2, at 938 ps, or its figure less the
105 ps between the periods where marked), and "after" is release 2.0's
build at 833 ps (runs grade-b and record-2.0, whose figures are the same).

.. list-table::
   :header-rows: 1

   * - Lever
     - Figure
     - Before
     - After
   * - 1, synthesis and layout at 833 ps
     - worst setup, tile placed at SS
     - about -69 ps (release 1.2's +36.1 less 105)
     - -59.9 ps (grade-a), every failing end a scan enable
   * - 2, load capture gate
     - quad's worst setup at SS, sign-off
     - +13.2 ps at 938 ps on the gate's enable from ``load_first``, about
       -92 ps at 833 ps
     - +7.3 ps, on ``load_last`` into ``in_record``; the gate opens on
       ``load_ready``
   * - 3, gate enables
     - flat setup at SS: inserted gates, ``col_valid`` gates
     - +168.3 ps, +323.4 ps at 938 ps
     - +144.8 ps, +171.3 ps; none moved
   * - 4, ``scan_en``
     - tile setup at SS, placed and signed off
     - -59.9 ps placed (grade-a)
     - +33.2 ps placed, +35.3 ps in sign-off
   * - 5, SLVT
     - share of cells, routed: tile, spine; idle over full load
     - 7.3%, 6.4%; 1.4%
     - 9.0%, 8.1%; 1.5%, with no cell swapped by hand
   * - 6, RTL
     - nearest unit at SS, routed tile
     - adder tree, 0 ps spare at synthesis at 938 ps
     - adder tree +31.3 ps; no RTL change but lever 2
   * - 7, clock
     - tiles' latest register after the spine's, SS; insertion; skew
     - 9.9 ps; 358.2 ps; 46.9 ps
     - 3.7 ps (12.3 ps at FF); 393.8 ps; 82.0 ps

Record run
----------

Run record-2.0 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the
sources of 64dcd2d, from an empty build folder. Its sign-off figures were
grade-b's (setup +35.3 ps and +7.3 ps, hold +14.4 ps and +15.5 ps), and it
wrote the 833 ps figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS dpe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed but one. The quad's scan chain check lost chain 24:

.. code-block:: text

   FAIL chain 24 stops at net scan_in[24]
   FAIL 771 scan flops lie in no chain
   SCAN CHAINS FAIL

The shift simulation of the same chain passed. In the routed netlist
``scan_in[24]`` reaches tile NW's first scan input through nine buffers that
repair put in (``load_slew6028``, ``rebuffer2259`` and seven more), and the
check followed at most eight. The bound now serves only to stop a buffer
loop (d9b8224). On the same layouts the check then traced 25,325 flops in
the 40 chains, none outside them, and still failed on its bad input.

The flat run of the record gave +11.0 ps of setup at SS (``load_last`` into
``u_load_steer.in_record``) and +15.0 ps of hold at FF, and +116.0 ps and
+15.0 ps in the 938 ps bin. The clock gate enables kept, at SS: the tiles'
root gates +452.6 ps, the gates that synthesis inserted +144.8 ps, the
``col_valid`` gates +171.3 ps, and the spine's gates +124.2 ps, the worst of
them the stream buffer's operand gate from ``stream_valid``.
