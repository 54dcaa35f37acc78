Quad hold margin and the broadcast stage's place
================================================

On the build of 1bc0dd9 the quad met hold by +5.9 ps at FF in sign-off (+6.1
ps in flat timing), and its hold buffers took 9.21% of the spine's
standard-cell area, against a limit of 10%. One ECO that added a few dozen
hold buffers would have broken the level. The placer had also put the
broadcast stage at the south end of the spine, so its routes to the north
tiles' column pins ran to 261 um where the plan had 150 um.

Where the buffers sat
---------------------

We traced every hold buffer of the routed quad back to the first cell that
was not one:

.. list-table::
   :header-rows: 1

   * - Chain starts at
     - Hold buffers
   * - tile outputs ``sum_value``, ``sum_column``, ``sum_exponent``,
       ``sum_special``, ``sum_mask``, ``sum_format``
     - 1,960
   * - spine registers (normalizer, result merge, stream buffer, broadcast,
       load steer)
     - 797
   * - ``load_*`` port buffers into the load steer
     - about 400

The longest chains were on paths from the tiles' sum outputs to the spine's
capture registers. On the routed database such a path met hold by +106 ps
with three hold buffers (70 ps) on it, so the buffers were not needed there.
The flow log showed why. Global routing found 650 ends short of the 5 ps
margin, worst -13.4 ps, and inserted 3,478 buffers for them, about five an
end. The router's hold repair also pads ends that meet the margin only
narrowly, unless it is told to mend the misses alone.

A second suspect was the parasitic estimate. At global route the spine's
tree read about 25 ps later at FF than after extraction, which makes
tile-to-spine paths look tighter than they are. Estimating from the
extraction rules (run hold-b) did not change the count, so the padding was
the cause.

Runs
----

All runs start from d18c03e with the ECO stage of c0d89a7 in place, to GDS
on 4 threads, in scratch builds. Figures are the flow's own, on extracted
wires (setup at SS, hold at FF) and from ``scripts/check_hold_buffers``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Quad setup (ps)
     - Quad hold (ps)
     - Hold buffers quad / tile
     - Note
   * - 1bc0dd9
     - before, margins 5 (quad) and 10 (tile)
     - +12.3
     - +6.1
     - 9.21% / 2.54%
     - sign-off +21.6 / +5.9
   * - hold-a
     - ECO stage only
     - +43.5
     - +8.8
     - 9.93% / 2.49%
     -
   * - hold-b
     - hold-a, estimates from the extraction rules
     - +44.5
     - +6.8
     - 10.13% / 2.49%
     - tile setup 37.6 -> 17.5 ps, dropped
   * - hold-c
     - hold-a, mend misses only, margins 10 / 10
     - +42.8
     - +10.1
     - 2.85% / 1.15%
     -
   * - hold-d
     - mend misses only, margins 12 / 15
     - +37.2
     - +12.1
     - 3.47% / 1.78%
     - flat hold FF +6.2 (port paths)
   * - centre-e
     - hold-d, broadcast and load steer in centre bands
     - +39.2
     - +12.2
     - 3.07% / 1.78%
     - one track of M2 overflow at global route
   * - centre-e2
     - centre-e, M2 share 0.20
     - +10.9
     - +12.2
     - 4.74% / 1.78%
     - normalizer path, 47 ps of skew between its two gates
   * - hold-f
     - hold-d, M2 share 0.20, no bands
     - +35.1
     - +12.1
     - 3.20% / 1.78%
     -
   * - centre-g
     - centre-e2, quad margin 17
     - +9.1
     - +17.1
     - 5.67% / 1.78%
     - load port to the steer's capture gate
   * - hold-h
     - hold-f, quad margin 17
     - +38.8
     - +17.1
     - 4.70% / 1.78%
     - flat hold FF +12.3, flat setup SS +37.1
   * - centre-i
     - hold-h, broadcast band only
     - +35.6
     - +17.1
     - 3.93% / 1.78%
     - flat hold FF +15.1, dropped later (below)

Mending only the misses cut the quad's hold buffers from about 4,700 to
1,100 to 2,100, depending on the margin, and the tile's from 1,850 to 750 to
1,200. Flat timing reads the quad's port paths (``stream_data`` into the
stream buffer) about 5 ps worse than the quad's own timing with the tiles'
views, because flat timing takes the port reference from the registers of
the tiles as well. A quad margin of 17 ps leaves +12.3 ps there in hold-h
and +17.1 ps in centre-i, whose worst flat hold, +15.1 ps, is inside the
tiles.

The broadcast stage
-------------------

A band at the centre of the spine, between the two pairs of tiles' column
pins, took the longest route from a broadcast register to a tile's column
pin from 261 um to 146 um, and the setup slack of the paths into the north
tiles' column pins from +143 to +288 ps. Those paths never set the quad's
worst slack, with or without the band.

The load steer's output registers in a band of their own (centre-e2,
centre-g) cost setup. In centre-g the worst path ran from ``load_first`` to
the steer's capture gate, 9.1 ps, with a hold buffer on the gate's enable
logic for the moved registers. In centre-e2 the worst path was inside the
normalizer, with 47 ps between the clocks of its two gated branches, which
we read as run-to-run spread of the tree. With the broadcast band alone
(centre-i) setup is within 3.2 ps of hold-h, hold is the same and hold
buffers are 0.8 points fewer, so we kept it. One track of M2 overflow at the
north-east tile's corner in centre-e led to a global-route share of 0.20 on
M2 for the quad.

.. list-table::
   :header-rows: 1

   * - Register to column pin, longest (um)
     - SW
     - SE
     - NW
     - NE
   * - hold-h, no band
     - 126.5
     - 90.4
     - 261.1
     - 225.0
   * - centre-i, broadcast band
     - 87.6
     - 113.5
     - 146.2
     - 122.4

The band dropped
----------------

The loader fix of 58a8503 changed the tile's netlist, and with it the placement
of both levels. On that netlist the band overflowed two M7 tracks at its
lower west corner at global route (build of 87394b2's parent, with the
band), where the operand bus from the stream buffer and the column buses of
the south tiles pass its lower edge together: 768 bits of bus against 512
through the same cut without the band. A second try with the tile's new
setup aim (centre-j) routed without overflow but read -26.5 ps of setup at
global route, below the floor of -10 ps that detailed routing starts from.
The column paths meet setup by 140 ps or more without the band, so we
dropped it (87394b2) and kept hold-h's settings.

The same netlist change took the tile's worst setup from +32.8 to +6.4 ps,
on the adder tree's special-value path, with no change to that logic. The
tile's repair now aims 25 ps past zero (setup margin 25 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Quad setup (ps)
     - Quad hold (ps)
     - Hold buffers quad / tile
     - Note
   * - centre-j
     - band, tile setup aim 25 ps
     - -26.5 (global route)
     - not run
     - not run
     - stopped at global route
   * - layout-87394b2
     - no band, tile setup aim 25 ps
     - +39.7
     - +17.1
     - 5.90% / 2.45%
     - tile setup +29.4, hold +15.1; flat setup SS +33.5, hold FF +15.0

What was not tried: taking the spine's capture registers of each tile
interface from the trunk buffer of that tile pair, so that launch and
capture share more of the tree. With hold buffers at 3.9% and flat hold at
FF above 10 ps it was not needed, and it would have changed the clock plan.
