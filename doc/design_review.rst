Design review
=============

The architecture plan was reviewed before any design work, from the
requirements and the plan alone, and each finding below comes with a failing
case. A second review of the plan gave S1 to S6, and a read of the first
signed-off build gave C1 to C8. The round-toward-zero ECO of release 1.1 had
its plan reviewed the same way, which gave E1 to E7, and the plan for
release 1.2 and the 1,200 MHz grade gave G1 to G4. The plan for release 2.1
(spare cells and ``scan_en`` timed in the shift mode) gave its own S1 to S5,
kept in their own table apart from the second review's rows of the same
names, and the plan for release 2.2 (STATUS drop bits cleared by a write of
one, as a metal-only fix) gave W1 and W2. Each row gives the fix
that was taken, or what stays open, and the specification carries the
fixes.

The last column names the bench run or the check that covers the case. Bench
runs are named as in the test plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The stream runs at full rate while a record loads into SW. The first
       finished fold waits for a cycle with no column in T2, which never
       comes, so ``load_ready`` stays low until the stream pauses. A host that
       loads folds 128 to 255 while streaming 0 to 127 deadlocks.
     - serious
     - Write bubble. A tile with a finished fold asks for it and
       ``stream_ready`` drops for one cycle. Columns accepted before the bubble
       read the old fold, columns after it the new one.
     - load_stream
   * - R2
     - Power-up, or ``rst_n`` pulsed while idle. None of the tile gate's open
       conditions holds, so the synchronous resets and the 256-cycle clear get
       no edge. ``stream_ready`` never rises, or the first column reads random
       metadata.
     - serious
     - Reset capture and clear counter are ungated. The tile gate is open
       during reset and the clear, and the spine's valid gates during reset.
     - core_reset, four-state reset simulation
   * - R3
     - Columns A (empty bitmap), B (3 nonzeros) and C (2). A takes an index
       slot but no segment end, so B's sum leaves labelled A and C's labelled
       B. At 90% sparsity about 18% of 16-row slices are empty.
     - serious
     - An empty column takes no segment, gives no sum and does not count
       towards the four.
     - packing
   * - R4
     - A partial fold leaves lanes 5 to 15 with stale weights. Stale weights of
       2^10 shift a column of 2^-10 weights out to zero, and unknown weights
       make every sum unknown in four-state simulation. One infinity does the
       same to every other segment.
     - serious
     - Lanes of a new fold start at zero. ``Emax`` counts only lanes inside a
       segment with a live product. Specials travel as flags, and a masked
       slot reads zero.
     - formats, packing, netlist runs from random starts in sign-off
   * - R5
     - The kit's SRAM model ORs a write into the old word. The clear keeps
       unknown words, and a reloaded fold holds the OR of old and new weights.
     - minor
     - Each macro has our own overwriting model, named as its model at both
       levels.
     - load_stream (reload with different weights)
   * - R6
     - Back-to-back records to one tile at full stream rate. Staging and
       assembly fill while three or four beats are still on their way behind
       the registered ready, and a beat arrives with no room.
     - serious
     - An input queue that takes every beat in flight (five), asserted never
       to overflow, and ``wake`` for loads two edges ahead of capture. As
       built the queue holds eight beats (a head register and seven), and
       ``ld_ready`` falls when it holds two beats or more.
     - load_stream
   * - R7
     - A ring write to a core-side register of an idle tile. The request
       synchronizer sits behind the closed gate, so the write never completes,
       not even for the bit that would hold the gate open.
     - serious
     - The clock side of the ring request synchronizer is ungated and opens
       the gate.
     - ring
   * - R8
     - A ring write in the first ring cycle after ``ring_rst_n`` ends. The
       quad node forwards it while SW is still in reset, so SW misses the
       header and parses the data beat as one. During a core reset a
       core-side write finds its crossing busy and is lost or overwrites held
       data.
     - serious
     - Every ring node leaves reset on the same edge. The specification states
       the first ring cycle taken and the least spacing between writes to one
       node. A core-side write while the crossing is busy or the core is in
       reset is dropped and flagged in STATUS.
     - ring_reset, core_reset
   * - R9
     - The sender holds a value beat through a core reset while ``load_ready``
       is low. After the clear it is taken as a header and builds a bogus
       fold.
     - serious
     - ``load_first`` marks the header, and after a core reset the loader
       drops beats until the next header.
     - core_reset
   * - R10
     - The ungated tile registers hang ahead of the root gate, at about 170 ps
       against about 350 ps for every other register. That breaks the 100 ps
       skew limit and the tile's port-register arrival check.
     - serious
     - The ungated registers have their own branch, balanced to the common
       arrival. Only the gate's clock pin sits at the root. The plan put the
       enable path's slack at about 580 ps. In the routed tile the ungated
       branch arrives at 184 to 221 ps against 174 to 235 ps for the other
       registers, and the enable path is not among the tile's five worst
       ``clk`` endpoints (the fifth has 46.9 ps of slack).
     - flat skew script, insertion report, the tile's sign-off clock check
   * - R11a
     - At ``LANES`` = 12 a column can split into three parts.
     - minor
     - Every part carries its column index.
     - packing
   * - R11b
     - One exponent serves a fold, so a column's sum can depend on the columns
       packed with it.
     - minor
     - None in the design. The specification says so, and the bench compares
       bit for bit with the model.
     - formats
   * - R11c
     - Result ordering and empty folds were unstated. ``result_valid`` must
       rise for every accepted column, and a record that ends on a full fold
       must not write an empty one.
     - minor
     - Both stated in the specification and checked by assertions in the
       bench.
     - workload, packing
   * - R11d
     - A quad height of 290 um left a 16 um channel between tiles, over the
       10 um limit.
     - minor
     - The quad was planned 282 um high with an 8 um channel. As built it is
       285.66 um high with a channel of 8.232 um, after the north bar grew
       to 55 rows for routing.
     - floorplan check in CI
   * - R11e
     - Timing closure: a four-level tree of exponent compares misses the
       period, as do a separate +1 for each negation, forming INT8 magnitudes
       in the multiply stage, and an 8x8 multiply of about 820 ps in one
       stage.
     - minor
     - Compare all pairs beside the multiply, enter each +1 into the tree as a
       carry, form INT8 magnitudes in the crossbar stage. The multiply now
       takes two stages (14 edges in all).
     - placed timing at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A load runs while the stream has ordinary gaps. A tile sees an empty
       slot in both cases and cannot tell its granted bubble from a gap, so
       it writes in a slot that was not granted or waits for a bubble that has
       passed.
     - serious
     - ``col_bubble`` marks a granted bubble for each tile that it serves, and
       a tile writes its staged fold only in a marked slot.
     - load_stream
   * - S2
     - An isolated column after idle. The registered tile gate passes the edge
       on which T1 captures, but closes for the next one before ``busy``
       covers the work, so the column moves on one edge late in gated tiles
       and on time in tiles held open by a load. Its sums then leave in two
       results.
     - serious
     - ``wake_held`` keeps the gate open one more edge. The quad asserts that
       all four ``sum_valid`` agree.
     - isolated
   * - S3
     - A record whose columns are all empty wrote no fold, so the fold that it
       names kept its old weights.
     - serious
     - Every record writes at least one fold.
     - packing
   * - S4
     - ``ld_pending`` as a level. The spine cannot tell one waiting fold from
       two in a row, so a write loses its bubble or the stream stalls several
       times for one fold.
     - serious
     - ``ld_pending`` is a one-cycle pulse for each staged fold. The spine
       grants each pulse the next slot through a grant register, and a tile
       never has two requests outstanding.
     - load_stream
   * - S5
     - The sender cannot tell when loaded weights take effect, so it cannot
       know which columns read them.
     - serious
     - The ``load_busy`` output. A column accepted while it is low reads every
       record whose last beat came before.
     - load_stream
   * - S6
     - The port budgets named no reference point and left out the clock
       insertion delay. At about 350 ps it takes most of the 423 to 563 ps
       that the budgets leave inside the quad, and neither the levels nor the
       chip could tell what they had to meet.
     - serious
     - Budgets count from the mean clock arrival at the port registers, at
       both levels. The integration notes state the latency that the chip
       must balance.
     - placed timing at SS, insertion report

Closure review
--------------

A read of the signed-off build of 1bc0dd9, with nothing run for it, gave C1
to C8. Runs named in the last column are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The quad met hold by +5.9 ps at FF, and its hold buffers took 9.21%
       of the spine's cell area against the 10% limit, so an ECO that added
       a few dozen hold buffers would break the level. The router's hold
       repair also padded ends that met the margin narrowly: global routing
       put about five buffers on each of 650 ends.
     - serious
     - Hold is mended only where it misses the margin, at 17 ps in the quad
       and 15 ps in the tile. Hold buffers fall to 5.9% (quad) and 2.45%
       (tile), and flat hold at FF reads +15.0 ps (layout-87394b2).
     - quad_hold.rst, flat timing, hold buffer check
   * - C2
     - The placer put the broadcast stage at the spine's south end, so its
       routes to the north tiles' column pins ran to 261 um where the plan
       had 150 um.
     - minor
     - Left as placed. A placement band at the spine's centre took the
       longest route to 146 um, but on a later netlist it overflowed two M7
       tracks below the band, and a band for the load steer cost 30 ps of
       setup. The column paths into the north tiles meet setup by 140 ps
       or more without a band, and the budgets cover the 262 um route.
     - quad_hold.rst
   * - C3
     - The bump pattern stood VDD and VSS pads 3 um apart, which no
       micro-bump rule allows, so the quad's static drop rested on a
       pattern that cannot be built.
     - serious
     - 20 um pads at least 40 um apart, also across abutting quads, 21 a
       rail, each feeding the three M9 straps of its rail under the pad.
       The grid is unchanged.
     - quad_bumps.rst, sign-off ir
   * - C4
     - The post-route repairs sat inside detailed routing, so a fix of the
       last violations had no stage or file of its own.
     - minor
     - An ECO stage (``flow/eco.tcl``, with ``flow/BLOCK/eco.tcl``) works on
       the routed database and saves ``5_3_eco``. make drives it.
     - make tile-eco, quad-eco
   * - C5
     - Two mutants survived with arguments only: ``gate_en`` stuck at 1 in a
       tile, and two stray-lane mutants of the loader, whose writes land
       outside the segments.
     - minor
     - A probe bench around the main bench checks that each tile's gated
       clock passes edges n+2 to n+10 of every column and nothing after
       n+12, and that after each record all five SRAMs of every tile hold
       the model's packed folds, whole words and all lanes. It kills both.
       It is an extra bench, because the main bench may not look inside the
       design, so at a release its kills do not count.
     - probe bench (extra bench), mutants
   * - C6
     - The bench held every reset for 8 cycles or more, and its assertions
       armed only after four reset edges, so a reset of the minimum width,
       a release inside the synchronizer's window and a reset during a
       crossing were never judged.
     - serious
     - Run ``reset_limits``: both resets at their two-cycle minimum at power
       up, twelve core resets of two cycles while a ring write crosses,
       sixteen ring resets released from 4.4 ns after to 2.7 ns before a
       ``ring_clk`` edge, and a column, a record and ring accesses in the
       first cycle after each. It found two faults: the assertions of an
       idle tile never armed on a two-cycle reset (``check_arm`` takes the
       number of edges), and a record cut inside its last column wrote its
       last beat again as weights and added a segment (``value_beat`` needs
       a valid head beat, 58a8503). A one-edge reset that a random start
       fakes then armed the checks in gate-level simulation, so
       ``check_arm`` counts only after six edges (bf87502).
     - reset_limits, packing, gatesim
   * - C7
     - ``tile_multiplier`` had an input, ``format``, that it never read.
     - minor
     - The port and its connection are removed (d18c03e).
     - bench, equivalence
   * - C8
     - The README compared the routed tile utilization (55.7%) with the 53%
       target, which sizes the core at the floorplan.
     - minor
     - The utilization check reads the floorplan as well, and the README
       shows both figures.
     - utilization check

Round-toward-zero ECO review
----------------------------

Release 1.1's ECO plan was reviewed from the change request, the
specification and the plan alone. The reviewer modelled the
specification's normalization in both modes and the plan's method bit for
bit, and found the rounding itself sound over 400,000 random columns and
the worked cases; the faults below are in how the change was to be proved,
stated and tested. Runs in the last column are those of release 1.1's bench
(``ring``, ``formats``, ``ring_reset``, ``reset_limits``) and sign-off's
checks of its ECO configuration, at the tag ``release-1.1``. Release 1.2
takes that bench into ``tb/`` and the change into ``rtl/``, so the same bench
runs apply to the quad built from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The RTL judged the toward-zero overflow on the exponent after the
       rounding carry, and the netlist edit on the exponent without it. In a
       register state that no input reaches (mode register 1, guard bit 1,
       kept bits all ones, base - zeros + carried = 254), the RTL gives
       ``0x7F7FFFFF`` and the netlist ``0x7F800000``, so the equivalence
       check, which takes registers as free, fails.
     - moderate
     - The RTL saturates with the netlist's own expression: mode register,
       no zero, no special code, and base - zeros + carried from 255 to 1023
       on 11 bits. Before the fix sign-off's equivalence check failed on
       exactly these 384 registers (run rounding-1), and passes after it.
     - equiv, rtl (rounding-2, release)
   * - E2
     - The plan said one- and two-lane segments read the same in both modes.
       One lane of ``0x7F00`` by ``0x4000`` gives ``0x7F800000`` under
       nearest even and ``0x7F7FFFFF`` toward zero.
     - minor
     - The plan, specification and interface say "unless they overflow".
     - formats
   * - E3
     - The plan put the core-side write two or three edges after the ring
       side, which would let the column at edge -9 read the new mode; its own
       mechanism gives the third or fourth edge, counting edge 1.
     - minor
     - Stated as the third or fourth edge.
     - ring
   * - E4
     - The window gave no point at which edges are counted. The spine's
       ``clk`` registers are clocked 90 to 185 ps after its ``ring_clk``
       registers at SS, so at the pins a ``clk`` edge up to that much before
       the ``ring_clk`` edge still samples the request, and the column at
       edge -9 can read the new mode.
     - minor
     - The interface states the window at the pins (edge -10 old, -9 and -8
       either, -7 new) and at the registers (-9 old, -8 either, -7 new).
       The bench, which has no clock insertion, checks the register window.
       The pin window rests on the insertion figures and was not simulated
       with delays.
     - ring
   * - E5
     - The planned columns left mutants of the saturation alive: overflow
       without the carried flag (``0xFF00`` by ``0x4000`` reaches 255 only
       through it), saturation without the special or zero terms (a special
       or a zero sum beside an overflowing lane).
     - minor
     - Release 1.1's bench checked ties, overflows of both signs, the
       largest finite number and negative powers of two in every slot, but
       not the reviewer's columns. Release 1.2's ``formats`` run adds two
       folds in both modes and both signs: ``0xFF00`` by ``0x4000``, which
       overflows only through the carried flag, a special code beside an
       overflowing lane, and a zero sum beside overflowing lanes. No mutant
       draw put a mutant in the saturation; of three made by hand, dropping
       the carried flag from the toward-zero test survives release 1.1's
       bench and fails release 1.2's (``runs/mutants_1_2.rst``).
     - formats, mutants (two draws)
   * - E6
     - In RTL simulation the synchronizer resolves the same way at one
       phase, so a single mode-change run never shows the window's edge, and
       the plan named one direction only.
     - minor
     - The ``ring`` run changes the mode ten times at ten ``ring_clk``
       phases, from 1 ps to 935 ps ahead of edge 1, with a column every
       cycle; every switch fell between edges -9 and -8, at 0.938 ns and
       at 0.833 ns. Release 1.2's ``ring`` run also writes CONTROL with the
       value it already holds, three times in each mode at three phases,
       with columns that differ between the modes, and no column leaves the
       held mode. The simulators have no setup window, so the write at edge
       4 is never seen.
     - ring
   * - E7
     - The plan left out documents that the change request asks for: the
       interface's outcome at a mode change, the specification's
       normalization and CONTROL bit 1, the scan and cell tables.
     - moderate
     - The specification and interface describe the mode, the window and the
       four new registers, and release 1.1's scan table counted them.
     - specification, interface

Review of the 1,200 MHz grade plan
----------------------------------

The plan for release 2.0, the same quad at 1,200 MHz (833 ps), with release
1.2 ahead of it at 938 ps, was reviewed from the requirements and the plan,
with the design's documents and bench read to work the cases. Figures in the
cases are those of releases 1.0 and 1.1. The fix column ends with the
outcome in release 2.0, from the grade's runs (run record, Closing the
1,200 MHz grade):

* grade-a: every constraint and both design files at 833 ps, with release
  1.2's RTL and flow, the tile to placement.
* gate-a: ``scan_en`` held at 0 in the functional mode, the load capture
  gate still enabled from the load pins, both levels. The quad stopped at
  global route.
* grade-b: ``scan_en`` held at 0 and the load capture gate opened by
  ``load_ready``, both levels to GDS and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench runs at a 1 ps precision. At ``+period_ns=0.833`` each half
       period rounds to 417 ps, so ``clk`` runs at 834 ps, while the
       ``reset_limits`` run places the release of ``rst_n`` at
       ``(E - 0.5) * 0.833 ns`` plus an offset. After twelve core resets E
       is above 3,500 and the release lies about 3 ns in the past, so the
       run aborts in the simulator. The same drift moves the 5 ps sweep
       across the synchronizer's window and the ``clk`` phases at which the
       ``ring`` run aims its CONTROL writes.
     - serious
     - Release 1.2 places every event of the bench from the clock's own edge
       times, never from an edge count times the period, and holds the
       period in whole picoseconds with a low phase 1 ps longer than the
       high phase for an odd period, so the clock runs at 833 ps. Measured
       at the abort, the release lay about 42 ns in the past, not 3 ns,
       since the ring reset sweep had run the edge count further. The
       bench and model are locked only after they pass at both periods.
       In release 2.0 sign-off's bench check passed 16 of 16 items at
       833 ps on the sources of grade-b.
     - every run of the bench and of both probe benches at
       ``+period_ns=0.833`` and ``0.938``, which release 1.2 records (run
       record, Bench at 0.833 ns and 0.938 ns), and sign-off's bench check
       at 833 ps in release 2.0
   * - G2
     - The tile's floorplan sized its width from the synthesized area at 53%
       and rounded up to a site. Release 1.1's 127.116 um leaves about
       2 um² of cell area. With 3% more cells the tile becomes 129.006 um
       wide, 16,301 um², and the quad 83,993 um², against die-area goals of
       16,063 and 82,913 um². A single extra site fails both.
     - serious
     - Both outlines are fixed at release 1.1's dimensions in the floorplan
       setup (tile core 127.116 x 126.36 um, quad die 290.25 x 285.66 um),
       the quad's floorplan stops if its parts do not fill the die, and the
       tile's utilization is measured at the floorplan against 53%. In
       grade-b the tile was synthesized and laid out at 833 ps in that
       outline, and its sign-off passed every check but the record, whose
       figures were still release 1.2's.
     - sign-off's die-area goals, the utilization check at the floorplan
       and the floorplan check in CI, in releases 1.2 and 2.0
   * - G3
     - Release 1.1 signed off at +29.1 ps in the quad and +22.9 ps flat, not
       release 1.0's +47.9 and +33.5 ps, so the gap at 833 ps is about -76
       and -82 ps. The plan's gate-enable step aimed at the tile's root gate,
       whose enable already leaves a register beside the gate and keeps
       about 620 ps at 833 ps. The likely short path is a gate inside the
       tile enabled straight from a tile input pin (the column register's
       gate on ``col_valid``), which has only the gate's early clock less
       the tile's input budget.
     - moderate
     - The grade starts from release 1.2's figures, +13.2 ps in the quad
       and +14.5 ps flat, about -92 and -90 ps at 833 ps. Release 1.2's flat
       timing script prints the worst enable path of each class of clock
       gate, and the worst was not ``col_valid`` but the spine's load
       capture gate, enabled from ``load_first`` and ``load_valid`` at the
       load port's 515 ps budget. With that enable the path kept +16.2 ps
       after the clock tree at 833 ps (gate-a), but only because hold repair
       had left it alone. Release 2.0 opens the gate on the registered
       ``load_ready``, and the routed quad had +6.2 ps in the flow and
       +7.3 ps in sign-off (grade-b). The root gates take their enables
       from the ungated register beside each gate. Release 2.0's flat
       report (run release-2.0) gives each class at SS: root gates
       +452.6 ps, inserted gates +144.8 ps, the ``col_valid`` gates
       +171.3 ps and the spine's gates +124.2 ps, the worst of them the
       stream buffer's operand gate, still opened from ``stream_valid``.
       No enable failed, so none other was moved to a register.
     - the flat timing report's worst gate-enable paths, which release 1.2
       records at 938 ps (run record, Clock gate enables and scan_en in the
       flat timing at 938 ps) and release 2.0's flat report gives at
       833 ps, and the quad's sign-off timing
   * - G4
     - ``scan_en`` is timed in the functional mode. In release 1.0's flat
       timing its path into ``u_tile_nw`` had +47.6 ps at 938 ps, about
       -57 ps at 833 ps, and inside the tile the root gate's test enable had
       +37.0 ps at a 550 ps input budget, about -68 ps at 833 ps. No step of
       the plan touched these paths.
     - moderate
     - The functional mode holds ``scan_en`` at 0 by case analysis, because
       it is static in operation. Timed as an input at 833 ps it took the
       placed tile to -59.9 ps, every failing end a scan enable (grade-a),
       and with the case analysis the placed tile had +33.2 ps (grade-b).
       Timing it in the shift mode was tried and dropped. The shift mode's
       budget of 4 ns (3 ns at the quad) on every port cannot meet the
       one-core-cycle bound on the paths from ``clk`` into the ring chain's
       registers. A false path there failed sign-off's check that every
       path between the clocks keeps a bound, and a longer bound breaks the
       0.833 ns limit on ``set_max_delay``. The shift mode keeps ``scan_en``
       at 1, so its edges are timed in neither mode. The layout flow leaves
       it free, with no setup check from it, so that hold is still repaired
       on the shift paths.
     - sign-off's timing in both modes (the tile's passed in grade-b), and
       the flat timing check, which fails unless the case analysis holds
       ``scan_en`` at 0 in every region. Its edges stay uncovered (test
       plan, not covered).

Review of the release 2.1 plan
------------------------------

The plan for release 2.1, release 2.0 with spare cells in both levels for
metal-only fixes and with ``scan_en`` timed in the shift mode, was reviewed
from the requirements, the plan and the sign-off command's documentation.
The runs named in the last column are those of the release's run record
(run record, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The crossing check searches each mode with its case analysis. With
       no case analysis on ``scan_en`` in the shift mode the scan muxes are
       live, so a synchronizer stitched in the order second stage, first
       stage, other register has its first stage feeding both its second
       stage and that register, and the rule that a first stage feeds only
       the next stage fails.
     - serious
     - Release 2.0 kept every synchronizer out of the chains. Release 2.1
       scans the ring and core synchronizers and keeps only the two reset
       synchronizers out. The stitch places each first stage directly
       ahead of its own second stage, and the scan chain check fails a
       chain that leaves a first stage for any other register. In the
       shift mode sign-off now searches the crossings, and the quad's
       reset entry covers that mode.
     - the scan chain check on both routed levels and
       ``checks-fail-scan-order`` (runs scan-b and release-2.1). Sign-off's
       crossing check passes in both modes but holds ``scan_en`` at 0 in
       every mode, so it never searches a scan-mux path, and the rule
       rests on the scan chain check alone (test plan, not covered).
   * - S2
     - Every tile register but those by the clock control lies behind the
       tile's root gate. A spare register on an ungated leaf would need a
       long leaf near the slew limit or a second ungated tree that runs
       while the tile is idle, and a spare clock gate clocked at sink
       arrival would make any clock it gates one gate late.
     - serious
     - Each spare register is a sink of the net that clocks the logic
       around it, connected at the floorplan before the tree is built:
       the root gate's gated clock in the tile and ``clk`` in the spine,
       which the clock script hangs on the spine's own ungated tree. A
       cluster holds no clock gate, so a new enable goes into the data
       path.
     - the insertion, skew and idle power checks with the spares in (run
       release-2.1)
   * - S3
     - No GDS is committed, so make rebuilds a fix's start. After a tool
       update or a step that does not repeat exactly, a cell can land a
       site away, the frozen check passes because both sides are the
       rebuild, and the new metal misses the cells of the made masks.
     - serious
     - The release commits a digest of each level's base layers, written
       from the routed layout by the project's own script: a hash of each
       row's cells (master, place and orientation, fill and taps too), of
       each macro or block, and of each GDS layer below M1. ``make
       signoff`` compares the rebuilt layout with it before sign-off, and a
       metal-only fix starts with the same compare.
     - ``make check-base-digest`` in the release run, and
       ``checks-fail-base-digest``, which fails on a start with one cell
       moved by a site
   * - S4
     - The lanes and crossbar run the tile's full 126 um height, and twelve
       clusters fixed by unit at the floorplan leave the strip's ends about
       31 um from any cluster. With the SRAM columns taking about 50 um of
       the width, twelve clusters cover about 750 um² each, whose corners
       are already 19 um out before the units, which have no fences, are
       placed.
     - moderate
     - The clusters stand on a grid over the tile's standard-cell area
       whose pitch follows from a reach (each grid cell's half diagonal at
       most 23 um, 2 um inside the check's 25 um), independent of where the
       units land: 12 clusters of 24, 288 cells. The floorplan check
       reports the longest distance from a register to the nearest spare
       register and fails above 25 um.
     - the floorplan check on the placed tile in CI and in the release
       run, and its case 43 um out
   * - S5
     - The capture stage and both normalize stages lie in the spine
       column, about half the spine's cells, but got two clusters, one of
       them by a ring node with no logic. Logic midway along the 130 um
       north of the centre was about 65 um from any cluster.
     - moderate
     - The spine's grid covers the spine column, the west half of the
       channel (which holds normalizer and result-merge registers) and the
       parts of both bars that hold logic, at a reach of 38 um, 2 um inside
       the check's 40 um: 12 clusters, 288 cells, two more than the plan's
       ten because the result registers spread along the whole north bar.
     - the floorplan check on the placed quad in CI and in the release run

Review of the release 2.2 plan
------------------------------

The plan for release 2.2, which makes STATUS bits 0 and 1 write-one-to-clear
in every ring node as a metal-only fix of both levels with the spare cells,
was reviewed from the requirements, the plan, the released design and the
sign-off command's documentation. The bench named in the last column is the
patched bench of ``eco/status/tb.patch``, run on the patched sources in
``build/status`` (test plan, STATUS drop bits).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The frozen table's ``layers`` listed the layers that the fix may
       change (M1 to M4, V1 to V3). The frozen check fails a listed layer on
       any net with a shape that the start lacks, so every wire of the fix
       (between the used spares, on the ``ring_in_data`` buffers' outputs,
       on the tie nets that lose inputs) failed as new on M2 and neither
       level could pass. V4 and M5 upward were never compared, so a route
       above M4 would have shown only in the run record.
     - serious
     - ``layers`` lists the layers whose masks are reused and must not
       change: V4, M5, V5, M6 and every layer above in the tile, V4 to M9 in
       the quad, with that reason. M1 to M4 and their vias stay free, and
       the goals hold added, removed, moved and resized cells at 0.
     - sign-off's frozen check on ``dpe_tile_status`` and
       ``dpe_quad_status``, and the run record's list of the GDS layers that
       differ from release 2.1's
   * - W2
     - A CONTROL write to node 0 is dropped in a core reset and bit 1 sets.
       Software reads 0x02 and retries, the retry is dropped in a second
       core reset while bit 1 is still 1, and software then writes 0x02
       back, which clears bit 1. The next read shows 0x00, and the lost
       retry leaves no trace. The plan's own case, a drop on a bit that read
       0, does not reach it.
     - moderate
     - The software order is read STATUS, write the value read back at
       once, then handle, and a bit that reads 1 stands for every drop of
       its kind up to the write-back, so the handler reads back every
       core-side write to that node sent before it (specification, STATUS
       drop bits). The integration notes tell a driver written for release
       2.1 to write back before it retries.
     - the patched bench's ``ring`` run, task ``status_write_back``: a bit
       set at the read, written back and set again by a second drop of the
       same kind must read 1, for bit 0 at node 4 (busy crossing) and for
       bit 1 at node 0 (CONTROL retry dropped in a second core reset)
