Test plan
=========

The quad is verified by one self-checking testbench, ``dpe_quad_tb``
(``tb/dpe_quad_tb.sv``), with the design instantiated once as ``dut``. The
tiles are tested where they stand. Expected results come from a reference
model written from the specification (``model/dpe_model_pkg.sv``), which is
bit exact for both formats and also decodes load records into folds. The
bench compares every result with the model, in order, one result for each
accepted column. A second top, ``dpe_quad_probe_tb``
(``tb/dpe_quad_probe_tb.sv``), runs the same bench with probes inside the
design for the few rules that no port shows (probe bench, below).

The bench, the probe benches and the model test both rounding modes of the
normalizer (rounding modes and saturation, below). After release 1.2,
``tb/dpe_quad_tb.sv``, ``tb/dpe_model_tb.sv`` and ``model/dpe_model_pkg.sv``
are locked as that release runs them, so every run must hold at any ``clk``
period, 0.938 ns and 0.833 ns among them.

Bench structure
---------------

Each clock is made by the process that drives and samples its ports. Inputs
change a quarter period after the rising edge and outputs are sampled a
quarter period after the falling edge. ``clk`` runs at ``+period_ns`` (0.833
ns in the design file) and ``ring_clk`` at 10 ns, with its first edge at 3.3
ns. The run is chosen by ``+test=NAME`` and the random run takes
``+seed=N``. Random numbers come from the bench's own generator, so a run
gives the same stimulus in every simulator.

The bench keeps the design file's timescale of 1 ns / 1 ps, which sign-off
also passes to the simulator, and holds both periods in whole picoseconds.
A period with an odd number of picoseconds gets a low phase one picosecond
longer than its high phase (416 ps and 417 ps at 0.833 ns). The clock then
runs at exactly the period asked for, where two rounded half periods would
run at 834 ps and drift by 1 ps a cycle from any time computed as an edge
count times the period. Every event that is meant to fall at an offset from
an edge (a reset release, the CONTROL writes of the mode sweep, the power
window's times) is placed from that edge's recorded time, never from an edge
count. Where a ``ring_clk`` edge must lead a ``clk`` edge by a chosen time,
the bench picks the ring cycle from the recorded times of both clocks and
checks afterwards that the lead it aimed at was the lead it got. Each run
prints the mean spacing of its ``clk`` edges (``NOTE clk edges``), which is
938.000 ps and 833.000 ps at the two periods.

At 0.833 ns a ``ring_clk`` edge can fall on a ``clk`` edge (once in 833 ring
cycles), which never happens at 0.938 ns. A CONTROL write whose data beat is
taken on such an edge may count either ``clk`` edge as edge 1, so its mode
window is one edge wider.

In every record that the bench sends, the reserved bits of the header and
column beats and the unused slots of each column's last value beat hold
random junk, which the tiles must ignore.

Resets are driven like the other inputs, a quarter period after an edge, and
are held low for at least the two cycles of their clock that the
specification requires. The ``reset_limits`` run also releases
``ring_rst_n`` at chosen times, down to the picosecond, against a
``ring_clk`` edge.

The following checks are made in every run:

* Latency is 14 edges from the accepting edge to the edge that launches
  ``result_valid``, for every column. Every run that streams prints
  ``FIGURE latency_cycles``.
* Results are bit exact against the model, with zeros in masked slots and on
  the whole result port while ``result_valid`` is low.
* Fold visibility. For each tile the bench tracks which writes of that tile
  may have been done when a column is read. A column may see a new version of
  a fold only after the fold was closed by an accepted beat, and only across
  cycles with ``stream_ready`` low, each of which serves at most one write of
  each tile. Writes of a tile take effect in the order the loader closed them.
  A column accepted while ``load_busy`` was low in the cycle before must see
  every fold of every record that the loader has closed.
* Bubbles. ``stream_ready`` is never low outside reset unless a fold is
  waiting, and when ``load_busy`` falls there have been at least as many
  bubbles as folds written into any one tile.
* ``load_busy`` is high in the cycle after a header is accepted, never low
  while a record is open, and falls within 64 cycles of the last beat.
  ``load_ready`` never stays low for 200 cycles with a beat waiting.
* Core reset. ``stream_ready`` and ``load_ready`` are low from the third edge
  after ``rst_n`` falls, and ``load_busy`` and the result port from the
  fourth. Results that leave after the fall are a prefix of the columns in
  flight, with no gap, also when ``rst_n`` rises again before the fourth
  edge. After the release both readies rise together at edge 262, counted
  from the first edge that samples ``rst_n`` high.
* Rounding mode. The model gives each column's result in
  both modes, and every column reads nearest even unless a CONTROL write to
  node 0 set bit 1. The window of a write counts from edge 1, the first
  ``clk`` edge after the ``ring_clk`` edge at which the quad node takes the
  write's data beat. A column accepted at edge -9 or earlier must read the
  old mode, one at edge -7 or later the new mode, and one at edge -8 either,
  which is the interface specification's window at the registers. All four
  tiles of a column must read one mode, and once a column has read the new
  mode no later column may read the old one. Every column accepted after
  ``rst_n`` falls reads nearest even. A write that the run expects to be
  dropped changes nothing, and one that meets a core reset may or may not
  take effect.
* Ring. Every beat leaves ``ring_out`` six ``ring_clk`` cycles after it was on
  ``ring_in`` (edge e to edge e + 5). Headers and write data pass unchanged,
  ID reads return ``0xA0`` plus the node, and unmapped registers read zero.
  No beat is lost outside a ring reset. Beats offered before the fourth
  ``ring_clk`` edge after ``ring_rst_n`` rises are dropped, and beats from
  that edge on are taken.

Probe bench
-----------

``dpe_quad_probe_tb`` instantiates ``dpe_quad_tb`` and binds probes into
three kinds of module whose names are the same in the RTL and in the
flattened netlist that the sign-off mutant check simulates: the kit's clock
gate cell (``ICGx2_ASAP7_75t_R``), the two SRAM models and ``check_arm``.
Each probe finds its tile from its instance path, and the probe bench fails
if it does not find four root gates and twenty SRAMs. The netlist carries
no assertions, so there the arming check has nothing to judge and says so.
The bench's own ports and model drive the checks:

* Clock gating. The root gate's enable is read at the falling edge, which is
  the value that the cell passes at the next rising edge. For a column
  accepted at edge n, every tile's gate must pass edges n + 2 (T1) to
  n + 10 (T9), as the specification's gating rules give (``wake`` at edge 0,
  ``gate_en`` at edge 1). Because ``gate_en`` is a register, the gate may
  pass two edges more, up to n + 12, after which the tile is idle. A tile
  is also kept open while ``load_busy`` is high and for two edges after,
  while the core is in reset or clearing, while the bench has written 1 to
  that node's CONTROL bit 0, and for 100 ns (ten ring cycles) after a write
  to one of its core-side registers entered the ring. On every other edge
  the gate must be closed.
* Weight image. Whenever ``load_busy`` falls, every fold that a tile has
  written since the last core reset must hold the model's packed fold in all
  five SRAMs, whole words and all lanes, so lanes outside the segments must
  hold zero weights and rows. Folds not written since then must have zero
  metadata. The same metadata check is made at the end of each clear. The
  bench builds the packed words from the model's fold, in the layout of the
  specification (SRAM layout).
* Assertion arming. Once a core reset is over, every ``check_arm`` in the
  design must have armed its module's assertions. ``check_arm`` counts
  reset edges only after the first six edges of its clock, so that a random
  start cannot arm it. A power-up reset shorter than eight cycles therefore
  leaves at least the tiles' assertions unarmed, and the check then waits
  for the next core reset, which must arm every module even at the least
  width.

Each run of the probe bench ends with a line that gives the number of image
checks and, for each tile, the idle edges and how many of them passed the
gate. Over the twelve runs at 0.938 ns the image check runs 2 to 95 times
a run, and each tile has 16 (``load_stream``) to about 29,400 (``ring``)
idle edges, none of which passed its gate. At 0.833 ns the idle edges reach
about 46,600 a tile in the ``ring`` run, again with none passed.

The tile's own configuration runs the same twelve runs and, as its extra
bench, ``dpe_tile_probe_tb`` (``tb/dpe_tile_probe_tb.sv``), which wraps the
quad's probe bench around the tiles under test. The tile's mutant check
flattens only the tile, so there the probes find the spine's three
``check_arm`` sites and none in a tile, and the wrapper leaves arming to the
runs on the RTL, where all eleven sites are found. The tile's ports keep
their names in that check, so the wrapper also holds each tile's sum ports
to the model's adder tree. At edge 10 of every accepted column,
``sum_valid`` and ``sum_mask`` must match one version of the fold that the
column may meet, and so must the format, ``Emax`` and, for each segment in
the mask, the 28-bit sum, the special code and the column index. Columns
that a core reset meets in flight are not judged. Over the twelve runs it
checks 87,176 tile sums at 0.938 ns, 1,546 of them with a special BF16
segment (88,156 and 1,479 at 0.833 ns), and it
catches ``p_live`` of lane 8 stuck at 1 in the ``formats`` run, because the
spine drives a fixed word for a special segment but the tile's sum still
differs. With the default draw the tile's check catches 30 of 30 mutants
and 20 of 20 in control logic, against 28 of 30 and 19 of 20 by the main
bench alone, which is the figure at a release (run tilecfg-2, and the same
again in release 1.2).

Runs
----

Together the twelve runs take 2.4 s of simulation in Verilator at 0.938 ns
and 2.3 s at 0.833 ns, plus about 3 minutes of compilation (sign-off bench
checks of commit 9b8fc78, rtl_simulation_s, ``runs/bench_period.rst``).
Every run of the bench and of both probe benches passes at both periods.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it covers
     - Review cases
   * - ``workload``
     - 32 folds resident in each tile, then 3,000 columns at one a cycle and
       1,000 idle cycles with ``stream_valid`` low. Prints
       ``columns_per_kcycle`` (1000 expected) and the window times
       ``full_start_ns``, ``full_end_ns``, ``idle_start_ns`` and
       ``idle_end_ns`` for the power figure.
     - R11c
   * - ``formats``
     - Hand-made folds and columns in both formats: infinities of both signs,
       both in one segment, infinity times zero, NaN, subnormal operands,
       zero sums, flush to zero of either sign, exponent overflow, the
       largest and smallest normal results, ties to even in both directions,
       the rounding carry (also out of the flush range), INT8 with garbage in
       the upper bytes and the largest INT8 sums, the same column read in
       both formats, a large neighbour that shifts a small segment out, and
       400 random columns over a wide exponent range. Then four-segment folds
       in both formats in every tile, in which each segment in turn holds 13
       lanes and the others one, and folds cut into four at random lanes,
       with large weights of both signs (INT8 magnitudes of 65 to 128) and
       720 random columns. Every segment's adder tree then sees every lane
       that it can hold. Last, rounding in every result slot: in each tile a
       BF16 fold of four segments, each with three products at ``Emax`` and
       one seven to twelve exponents lower, so that every sum has 25 bits
       and random low bits, and 200 columns of which about a quarter round
       a tie.
     - R4, R11b
   * - ``packing``
     - A split at lane 15, a 16-nonzero column starting at lane 15, folds
       closed at four segments, empty columns first, in the middle and last,
       records ending on a full fold (the next fold keeps its weights), fold
       numbers wrapping at 255, an all-empty record and a header-only record
       replacing resident folds, a partial fold after a fold of large
       weights, a header inside a record, and beats outside a record. In
       every tile, with live weights in the fold behind: a record that ends
       exactly full, records whose last beat is the column beat that closes
       a full or four-segment fold, and a record whose last beat splits a
       column at lane 15. None of them may write the fold behind. Records
       cut inside their last column while the open fold is partly full: on
       the column beat of a column of one to four nonzeros, on the column
       beat of one that would split at lane 15, and on a value beat before
       the column's last nonzero. The cut column gives no sum. In every
       tile, a header that cuts a column short, followed by a record for
       the same tile.
     - R3, R4, R11a, R11c, S3
   * - ``load_stream``
     - Loads at full stream rate: six back-to-back full folds into one tile
       and four back-to-back records into another, each with exactly one
       bubble per fold, twelve back-to-back records over all tiles, a reload
       of a fold with weights whose OR with the old ones would differ, a
       one-cycle gap placed 0 to 13 cycles after the last beat of a record
       while every column reads the fold being reloaded, and a column on the
       reloaded fold as soon as ``load_busy`` falls.
     - R1, R5, R6, S1, S4, S5
   * - ``core_reset``
     - A reset while idle, a reset in mid-traffic with loads and columns in
       flight, and a reset in the middle of a record with a value beat held
       through it. After each reset a column and a load beat wait on the
       ports from the first cycle, previously loaded folds give zero masks, a
       held value beat is dropped, and a new record loads normally.
     - R2, R8, R9
   * - ``ring``
     - ID reads of all five nodes, a node that does not exist, unmapped
       registers, SCRATCH and CONTROL of every node with all tiles idle, an
       abandoned header, writes to ID and STATUS, CONTROL bit 0 held while
       columns and loads pass, STATUS bit 2 right behind a write, a write
       right behind another (dropped, bit 0), writes during a core reset and
       to every node during the clear (dropped, bit 1, bit 3 while in
       reset), CONTROL and SCRATCH cleared by the core reset, and a write
       taken once STATUS shows the core ready.
     - R7, R8
   * - ``ring_reset``
     - A ring reset while columns and loads run, after which STATUS is zero
       and SCRATCH keeps its value. For each node, a ring reset and then a
       write at the first edge that the ring takes, with a frame right behind
       it. A train of beats from the first cycle after the release, which must
       be taken from the fourth edge on.
     - R8
   * - ``isolated``
     - Single columns 20 to 30 cycles apart while one tile after another is
       held busy by a slow load, and while one tile is held open by CONTROL
       bit 0. At least 90% of these columns must meet sums in all four tiles,
       and each result must carry all of them.
     - S2
   * - ``random``, seeds 1 to 3
     - A mixed workload: records of random size, format, tile and fold (with
       empty columns, records cut short by the next header, and stray beats),
       random stream gaps, columns and beats withdrawn while not taken, noise
       on the data while valid is low, and a few special values.
     - R1, R3, R6, S1, S4
   * - ``reset_limits``
     - Both resets held low for exactly two cycles of their clocks from
       power-up, with a column and a record on the pins from the first cycle
       after the release (both accepted at edge 263). Then twelve core
       resets of two cycles, each while a write to SCRATCH of one node
       crosses (CONTROL with bit 0 set on every other one), with the reset
       falling from 2.5 cycles before to 41 cycles after the ring edge at
       which that node takes the write's data beat, in steps of four
       cycles, and with columns and a record in flight. After each, a column and a record are accepted at edge 263, SCRATCH of that
       node reads zero during the clear, and one write and one read go to
       every node from 190 to 260 cycles after the release, around the end
       of the clear as the ring sees it. Each of these writes must be taken
       or dropped with STATUS bit 1 (44 were taken and 16 dropped at 0.938
       ns, 46 and 14 at 0.833 ns), CONTROL
       of every node reads zero after the clear, and a later write is
       taken. Then sixteen ring resets of exactly two ring cycles while a
       core-side write crosses and columns and records run, released 4.4,
       3.1, 1.3, 0.6, 0.2, 0.04, 0.01, 0.002 and 0 ns after and 2.7, 1.9,
       0.4, 0.12, 0.03, 0.004 and 0.001 ns before a ``ring_clk`` edge, which
       also puts the release at phases from 31 to 783 ps after a ``clk``
       edge at 0.938 ns and from 30 to 831 ps at 0.833 ns. Each reset reaches the nodes about when the write's
       data beat does, so some writes are lost with their frame (4 of 16)
       and the others cross while the reset arrives. After each, a train of
       beats from the first cycle, or a read and a write offered at the
       first edge taken, must be taken from edge 4, STATUS reads zero once
       the crossing is idle, and SCRATCH holds the old or the new value,
       read twice alike.
     - R2, R8, R9

S6, R10, R11d and R11e are timing and floorplan matters, covered outside
the bench as the design review says.

Rounding modes and saturation
-----------------------------

Both rounding modes are part of the design. The table lists the rounding
cases that the runs hold, and the reset and ring limits that came into the
bench with the mode. The model's ``normalize`` takes the mode. Toward zero adds no
increment and gives the largest finite number with the sum's sign
(``0x7F7FFFFF``, ``0xFF7FFFFF``) where nearest even gives an infinity. The
exponent comes from the exact magnitude in both modes, so a negative power of
two needs no correction there. The model gives each column's result in both
modes, and the bench picks the one that the column's window allows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Rounding mode and range cases
   * - ``formats``
     - Rounding folds in every tile: four folds that put a segment of 13 lanes
       in slot 0, 1, 2 or 3 with one-lane segments in the others, with weights
       at exponent 127 and the same four at exponent 1, negated in tiles 1
       and 3, and a fold of four one-lane segments for powers of two. The
       cases are single columns: a tie with the kept bits odd and one with
       them even, sums just below and just above a tie, the same with three
       bits below the kept ones, an all-ones significand that carries into
       the exponent under nearest even, the largest finite result, an
       overflow by the rounding carry and one by the exponent, an exact sum,
       a sum that rounds up to the smallest normal number under nearest even
       and flushes toward zero, one that flushes in both, and a tie at the
       smallest exponent. Each runs in every slot with both signs. The
       powers of two give -1 from ``0xBF80`` by ``0x3F80`` and
       ``0x80800000`` from ``0xA000`` by ``0x2000`` in every slot. The run
       then writes CONTROL bit 1 of node 0 and repeats the rounding folds,
       the hand-made columns of fold 0 (specials, INT8 segments, flush and
       overflow), the 400 wide-range columns, 240 columns on the four-segment
       folds, the rounding carries and the 200 columns of rounding in every
       slot, all toward zero, then the rounding folds and the carries once
       more after the bit is cleared. The saturation folds (below) run in
       all three phases.
   * - ``ring``
     - The mode fold, in which every slot sums three lanes of ``0x3FFF`` by
       ``0x3FFF`` and one of ``0x3F81`` by ``0x3C03`` (``0x413EA1C2`` nearest
       even, ``0x413EA1C1`` toward zero, negated in tiles 1 and 3). Ten
       CONTROL writes to node 0 switch the mode back and forth while columns
       on that fold stream at one a cycle, each at a ``ring_clk`` edge that
       leads edge 1 by another time, from 1 ps to the period less 1 ps
       (1 ps to 935 ps at 0.938 ns, 3 ps to 832 ps at 0.833 ns). Then a write and a
       second one whose header enters ``ring_in`` five ring cycles later, in
       both directions: the second is dropped, STATUS of node 0 reads
       ``0x01``, CONTROL reads the first value and the columns keep its mode.
       Then CONTROL is written with the value that it already holds, first
       nearest even and then toward zero, three times in each mode with the
       data beat taken 1 to 5 ps, 470 to 500 ps and the period less 4 ps
       ahead of a ``clk`` edge, while mode columns stream. Every column must
       read the held mode, and STATUS and CONTROL must read ``0x00`` and the
       held value.
       Toward zero is set before the run's core reset, a CONTROL write to
       node 0 during the reset is dropped with STATUS bit 1, and after the
       clear the reloaded mode fold reads nearest even.
   * - ``ring_reset``
     - Write spacing at every node while columns stream: two SCRATCH writes
       whose headers enter five, six and seven ring cycles apart, then a read
       whose data beat follows the second write's by four cycles. At five
       the second write is dropped with STATUS bit 0, at six and seven both
       are taken, and the read returns the last value taken.
   * - ``reset_limits``
     - 27 core resets released against a ``clk`` edge E, from 60 ps before to
       60 ps after it in 5 ps steps and at 200 ps on either side, each with a
       column and a header on the pins from the first cycle. The ports must
       be ready from edge 262 and accept both at edge 263, counted from E
       for a release more than 50 ps before E, from E + 1 for one more than
       50 ps after it, and from either within 50 ps. The CONTROL write to
       node 0 among the run's crossing writes meets a core reset, so the
       bench allows either mode for the columns between it and the reset.

The saturation folds of the ``formats`` run put an overflowing lane beside
a special code, beside a zero sum and alone, in every tile, negated in tiles
1 and 3, so each case runs with both signs. They are fold 29, where every
live product has exponent 382, and fold 30, where ``Emax`` is 508. The
second normalize stage saturates a slot only when it is not special and
not zero. At ``Emax`` 508 the exponent that a zero sum would get is 356, so
only the zero test keeps that slot at zero. The results below come from the
model, and the model self-test checks them against the same values worked
by hand from the specification (FP32 normalization).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case (tile 0, weights positive)
     - Nearest even
     - Toward zero
   * - ``0xFF00`` by ``0x4000``, one lane, which overflows only through the
       first stage's lift for a negative power of two
     - ``0xFF800000``
     - ``0xFF7FFFFF``
   * - ``0x7F00`` by ``0x4000``, one lane, and ``0xFF00`` by ``0xC000``
     - ``0x7F800000``
     - ``0x7F7FFFFF``
   * - ``0x7F00`` by ``0x4000`` beside an infinity of either sign in its
       segment (fold 29), and ``0x7F00`` by ``0x7F00`` beside one (fold 30)
     - the infinity
     - the infinity
   * - An overflowing lane beside a NaN in its segment
     - ``0x7FC00000``
     - ``0x7FC00000``
   * - Two overflowing lanes that cancel, at ``Emax`` 382 and at 508
     - ``0x00000000``
     - ``0x00000000``
   * - A lane that the alignment shifts out beside overflowing segments
       (fold 30, weight 1 by ``0x3F80``, ``0xBF80`` or ``0x7F00``)
     - ``0x00000000``
     - ``0x00000000``
   * - Overflow alone: two lanes of ``0x7F00`` by ``0x4000`` (fold 29),
       one or two lanes of ``0x7F00`` by ``0x7F00`` (fold 30)
     - ``0x7F800000``
     - ``0x7F7FFFFF``

Tiles 1 and 3 give the same words with the sign bit inverted, except the
zero sums and the NaN, which keep theirs. Seven columns run on the two folds
(four on fold 29, three on fold 30), so every case stands in every slot
that the folds give it and in all four tiles.

In the mode changes of the ``ring`` run every switch fell between the
columns accepted at edges -9 and -8, at all ten phases and in the two
dropped-write tests (12 switches), at 0.938 ns and at 0.833 ns. A
simulation without delays writes CONTROL at edge 3 whatever the phase, so
the window's other edge is not reached. The ``reset_limits`` and
``ring_reset`` runs were also run once on release 1.0's RTL, where both
limits hold (``runs/limit_runs.rst``).

When the mode was first added we checked that these runs fail where they
should on three altered copies of the RTL: the mode read at the second
normalize stage (the ``ring`` run fails at the column accepted at edge -9,
which read the new mode), the first stage's exponent lift dropped toward
zero (``formats`` fails on the negative powers of two) and the overflow left
as an infinity toward zero (``formats`` fails on every overflow). Release
1.0's RTL fails ``formats`` and ``ring``, as a design without the mode must.

STATUS drop bits
----------------

Release 2.2 makes STATUS bits 0 and 1 write-one-to-clear in every ring node
(specification, STATUS drop bits). The bench and the RTL of release 2.1
stay as they are, and the change is kept as patches: ``eco/status/rtl.patch``
for ``tile_ring_node`` and ``eco/status/tb.patch`` for ``dpe_quad_tb``.
``make status-sources`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/status/`` and applies them there. The model has no ring, so it needs
no patch. Both probe benches take the patched ``dpe_quad_tb``, and the
design files ``eco/status/design.json`` and ``eco/status/dpe_tile.json``
name the patched copy for sign-off's ``dpe_quad_status`` and
``dpe_tile_status`` configurations.

Release 2.1's bench expects a read of STATUS to clear the drop bits in three
runs, which the patch rewrites: the busy and core reset cases of ``ring``,
the write spacing of ``ring_reset`` and the late writes of
``reset_limits``. Each now writes back the value that it read, as software
must, and then expects zero. The twelve runs stay, and these cases join
them:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - What must hold
   * - A drop bit read twice
     - ``ring``
     - After a write into a busy crossing every node reads ``0x01`` twice,
       once with a data beat of ``0xFF``, and still ``0x01`` after writes of
       ``0x03`` to STATUS of nodes 5 to 7 and to registers 7 and 11 of every
       node. Frames for nodes 5 to 7 pass unchanged. The write-back of
       ``0x01`` then reads ``0x00``.
   * - A STATUS write behind a core-side write
     - ``ring``
     - With bit 0 set, a SCRATCH write and right behind it a write of
       ``0x01`` to STATUS. A read right behind both gives ``0x04`` (crossing
       busy, bit 0 clear), then ``0x00``, and SCRATCH holds the new value.
   * - Writes of ``0x0C``, ``0x01`` and ``0x02`` during a core reset
     - ``ring``
     - Node 1 enters the reset with bit 0 set and gets bit 1 in it
       (``0x0B``). ``0x0C`` leaves ``0x0B``, ``0x01`` gives ``0x0A`` and
       ``0x02`` gives ``0x08``. Node 4 goes from ``0x0B`` to ``0x09`` with
       ``0x02``. No STATUS write sets a drop bit.
   * - The end of a core reset keeps the bits
     - ``ring``
     - After the clear nodes 0 and 4 read ``0x03`` (bit 0 from before the
       reset) and nodes 1 to 3 read ``0x02``.
   * - A drop between the read and the write-back
     - ``ring``
     - Node 2 reads ``0x02``, a busy drop follows, and the write-back of
       ``0x02`` leaves ``0x01``.
   * - A repeat drop after the write-back (W2)
     - ``ring``
     - Node 4 reads ``0x03``, writes it back, and a second busy drop reads
       ``0x01``. Node 0 reads ``0x03`` and writes it back, a second core
       reset begins and the CONTROL retry is dropped, and STATUS reads
       ``0x0A`` during the reset and ``0x02`` after it.
   * - A ring reset in mid-traffic with both bits set
     - ``ring``
     - Every node has bit 0 set and node 2 also bit 1. Columns stream, and
       STATUS writes that clear nothing are on the ring when the reset
       falls. Every node reads ``0x00`` after it.
   * - A STATUS write at the first ring edge taken
     - ``ring``, ``ring_reset``
     - After each ring reset a write of ``0x03`` to STATUS is offered at
       the first edge taken, with frames right behind it. In ``ring`` a read
       behind it gives ``0x00``. In ``ring_reset``, for every node, a taken
       SCRATCH write and a dropped one follow, and a read right behind
       gives ``0x05``, then ``0x01``.
   * - Bits set before a mid-traffic ring reset
     - ``ring_reset``
     - Every node reads ``0x01`` before the run's mid-traffic ring reset and
       ``0x00`` after it.
   * - STATUS writes around each core reset
     - ``reset_limits``
     - In each of the twelve core resets a write of ``0x03`` goes to every
       node while columns wait on the pins, so that the bits read after the
       clear belong to the late writes alone. A late write that was taken
       must leave bit 1 clear at every node, the crossing's node included.

The patched bench passes on the patched RTL in sign-off's bench check
(``signoff run signoff/dpe_quad_status.toml --only lock,design,bench -j 4``,
Verilator at 0.833 ns, 16 of 16 items) and in the four-state simulator at
0.833 and 0.938 ns, with both probe benches. The late writes of
``reset_limits`` keep release 2.1's split (46 taken and 14 dropped at 0.833
ns, 44 and 16 at 0.938 ns).

On release 2.1's RTL, with only ``tb.patch`` applied, sign-off's bench
check (Verilator) and the four-state simulator both fail ``ring`` (27
errors) and ``ring_reset`` (5 errors) at 0.833 ns, and the other ten runs
pass. The first failing lines are::

    ERROR 10410.800 ns: node 0: two reads of STATUS do not both return 01
    ERROR 11570.800 ns: STATUS after writes to other nodes and registers: node 0 register 3 read 00, expected 01
    ERROR 20510.800 ns: STATUS of node 0 after a STATUS write at the first ring edge: node 0 register 3 read 00, expected 01

The STATUS write at the first ring edge meets bits that the ring reset has
just cleared, so it cannot show that it clears anything. It shows that the
write is parsed as a frame, sets no bit and leaves the frames behind it
intact.

Coverage and mutants of the patched RTL come from sign-off's runs of both
patched configurations (``signoff run signoff/dpe_quad_status.toml --only
coverage,mutants -j 4`` and ``signoff run signoff/dpe_tile_status.toml --only
lock,design,bench,coverage,mutants -j 4``, default draws):

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - All modules
     - Control logic
     - By the main bench alone
     - Survivors
   * - quad
     - 577 of 577, 214 of 214
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 29 of 30, 19 of 20
     - ``~core_reset_seen`` stuck at 1 in ``accept``
   * - tile
     - 412 of 412, 162 of 162
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 28 of 30, 19 of 20
     - none

The quad's draw holds one mutant of the new logic, the hold term of bit 0
stuck at 0, so that the bit never outlasts its drop (``ring_reset`` catches
it), and
the tile's draw holds ``dropped_reset`` stuck at 1 (``ring_reset``). The
quad's survivor is release 1.0's, which no port can show (mutant survivors,
below), so no test was added for it. The mutants that only the probe
benches catch are the known ones (``lane_hit[5]`` in the quad, ``p_live``
and ``offset < taken`` in the tile, and the gate enable).

The draws reach little of the new logic, so we also applied these changes
by hand to the patched ``tile_ring_node`` and ran ``ring``, ``ring_reset``
and ``reset_limits`` in the four-state simulator at 0.833 ns. Every one
fails at least one run:

.. list-table::
   :header-rows: 1

   * - Change
     - Failing runs
   * - ``read_hit`` in place of ``write_hit`` in ``status_write``
     - all three
   * - a read of STATUS clears both bits as in release 2.1, besides the write
     - all three
   * - bit 0 cleared by data bit 1
     - ``ring``, ``ring_reset``
   * - bit 0 cleared when its data bit is 0
     - ``ring``, ``ring_reset``
   * - bit 0 cleared by any STATUS write, whatever its data
     - ``ring``
   * - bit 1 cleared by any STATUS write, whatever its data
     - ``ring``
   * - bit 1 never cleared by a write
     - ``ring``, ``reset_limits``
   * - the header beat of a STATUS write taken as its data beat
     - ``ring``
   * - the register compare left out, or only bits 1:0 of it kept
     - ``ring``
   * - bit 0 set by a drop in reset in place of a busy drop
     - all three
   * - bit 0 not cleared by a ring reset
     - ``ring``, ``ring_reset``
   * - bit 1 not cleared by a ring reset
     - all three

Ring-side copies against a core reset
-------------------------------------

Release 2.3 renews the ring-side copies of CONTROL and SCRATCH from the
write value that the ring side holds, in place of the core-side registers
(specification, register ring), as ``eco/copy/rtl.patch``, applied after the
STATUS patches. A simulation without delays cannot show a copy flop that
samples a changing bus, so ``tests/ring_copy_tb.sv`` checks the sampling
window instead. A checker bound into every ``tile_ring_node`` judges each
change of a copy at a ``ring_clk`` edge, other than the clear:

* a copy that takes the value that its core-side register holds must find
  that register unchanged for the whole ``ring_clk`` period before the edge;
* a copy that takes another value must take the write that a core reset
  cleared from the register before the ring side saw the reset, and only
  until ``core_reset_seen`` rises. Such a copy reads the written value for
  one or two ring cycles and is then cleared, which the interface allows.

The stimulus runs the whole quad. It writes CONTROL of node 0 with ``0x03``
and SCRATCH of node 2 with ``0x5A``, and pulls ``rst_n`` low for two cycles
at each of 61 offsets, 0 to 60 ``clk`` cycles after the node takes the data
beat. After each reset it polls STATUS until bit 3 has set and cleared, and
expects no drop bit and a read of zero from the register. ``make
check-ring-copy`` runs it in the four-state simulator at 0.833 ns on the
fixed sources, in ``checks-status`` and in CI::

    FIGURE ring copy: 122 writes, 61 offsets, 0 faults
    FIGURE ring copy: 104 copy renewals, 48 of them with a write that a core reset had cleared
    RING COPY PASS

``make checks-fail-ring-copy`` runs it on release 2.2's sources (the STATUS
patches alone), which fail at 24 offsets (33 to 56), 48 faults, both
registers::

    FAULT node 0 CONTROL copy took 0x00 at 32523.300 ns, source stable for 9.227 ns of the 10.000 ns period, offset 33.00 clk cycles
    RING COPY FAIL

Release 2.1's RTL fails it the same way, so it stays out of ``make
checks``. Three hand-made changes to the fixed node also fail it: the clear
left out (caught by the read of zero after the reset), ``select`` swapped
and the copy renewed while the request is still pending.

The test has these limits:

* ``clk`` at 0.833 ns and ``ring_clk`` at 10 ns are close to 12 to 1, so
  the phase between them drifts by 4 ps a ring cycle, and the sweep moves
  the reset across ``clk`` edges at one phase only.
* Only CONTROL of node 0 and SCRATCH of node 2 are written. Nodes 1, 3 and
  4 carry the checker, but their copies are never renewed, and there is no
  column or load traffic.
* A copy that starts unknown is not judged, so a missing clear shows only
  in the read after the reset.

Reference model
---------------

The model holds the products, ``Emax``, the truncating alignment, the 28-bit
sums, the special codes, FP32 normalization, the loader's packing and the
result slots. ``tb/dpe_model_tb.sv`` checks it against hand-worked cases (207
checks), among them each rounding and range case of the ``formats`` run and
each packing rule. Release 1.1 added 37 checks of both modes and release 1.2
40 checks of the saturation folds (284 in all), among them the cases of the
rounding and saturation folds, with results that we computed outside the
model and typed in. Where the specification says that the
carry out of the rounding raises ``b``, the model applies the carry before the
flush test, so a sum just below the smallest normal number rounds up to it.

``make model-test`` runs that bench with the model in the four-state
simulator, and CI runs the same target as its ``model_test`` step, so a
change of the model that breaks a hand-worked case fails CI. The bench
prints an ``ERROR`` line for each wrong case and ends with ``BENCH PASS`` or
``BENCH FAIL``, but leaves the simulator's exit status alone. The target
therefore passes only when the simulator exits cleanly, the last ``BENCH``
line is ``BENCH PASS`` and no ``ERROR`` line was printed. Its planted case,
``make checks-fail-model-test``, applies
``tests/cases/model/tie_away_from_zero.patch`` to a copy of the model, which
then rounds a BF16 tie away from zero, and must see the run fail with
``ERROR tie stays even: got 413e80c1, want 413e80c0`` and ``BENCH FAIL``.

Running
-------

From the project's root::

    verilator --binary --timing -Wno-fatal --top-module dpe_quad_tb \
        -f tb/bench.f -o dpe_quad_tb --Mdir build/bench/obj
    build/bench/obj/dpe_quad_tb +test=formats +period_ns=0.833

``tb/bench.f`` lists the RTL, the SRAM models, the kit's clock gate cell
model (from ``$FLOW_HOME``), the model and the bench. The same list runs in
the four-state simulator, which we use to look for unknowns after reset.
The probe bench builds from the same list with ``tb/dpe_quad_probe_tb.sv``
added and ``--top-module dpe_quad_probe_tb``, and takes the same plusargs.
In sign-off it is an extra bench of the quad's configuration, so it counts
for coverage and mutants but is not run on the netlists. The tile's probe
bench adds ``tb/dpe_tile_probe_tb.sv`` after it, with ``--top-module
dpe_tile_probe_tb``.

Own checks
----------

Sign-off runs the bench on the RTL and on the netlists, coverage and
mutants. The project's own checks cover what it does not. ``make checks``
runs them on the built layouts. ``make signoff`` runs the flat timing and
power checks with the hand-off and the others after the sign-off command.
Each has a planted bad input under ``tests/cases``, and
``make checks-fail`` passes only when every check fails on its input for
the planted reason. The reset and power simulations take ``clk``'s period
from the design file, 0.833 ns since release 2.0, as sign-off's bench run
does. The floorplan check has its bad input too, and CI runs it
(``scripts/test_check_floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Target
     - What it runs
     - Planted case
   * - ``check-reset-x``
     - The RTL of the design file in the four-state simulator, with every
       other input unknown while both resets are low. No control output may
       be unknown after reset, and ``result_data`` must read zero while
       ``result_valid`` is low.
     - A tile whose clear flag loses its reset value, which leaves
       ``stream_ready`` unknown.
   * - ``check-floorplan``
     - The placed layout of each level against the floorplan and scan
       targets, in CI and in ``make signoff``. It counts the spare cells
       and clusters, fails on a spare that is not fixed, and reports the
       longest distance from a register's centre to the nearest spare
       register, which must stay within 25 um in the tile and 40 um in the
       quad.
     - A tile whose spare cell is placed but not fixed, with a register
       43.0 um from the nearest spare register, among the other planted
       floorplan faults (``scripts/test_check_floorplan``).
   * - ``check-spare-map``
     - The spare map of each routed level, written by the same script as
       the one that ``make handoff`` carries, which fails with it. Every cell named by the spare prefix is listed with its
       cluster, kind, master, place, orientation and clock net. A level
       without spares, or a spare register whose clock pin is open or on a
       net that is not a clock, fails.
     - ``checks-fail-spare-map``: one spare register clocked from its tie
       cell's net and one with its clock pin open.
   * - ``check-base-digest``
     - Each rebuilt routed level against the base-layer digest that the
       release committed, row by row (every cell's name, master, place and
       orientation, fill and taps included), the cells off the rows (SRAMs
       and tiles), and each GDS layer below M1. ``make signoff`` runs it
       first. A level without a committed digest is reported as not
       compared.
     - ``checks-fail-base-digest``: the routed tile with its first placed
       logic cell moved one site (54 nm), against a digest of the tile as
       routed, which must fail on that row alone.
   * - ``check-scan-shift``
     - The chains traced in the routed netlists of both levels, then
       shifted through in simulation. Only the reset synchronizers and the
       spare cells stay out of the chains, and each synchronizer's first
       stage must lead straight to its own second stage. The simulation
       changes ``scan_en`` only with both shift clocks stopped, and asserts
       that no clock edge comes within one shift period of a change of
       ``scan_en``.
     - A chain that mixes the clocks and one of 1,001 flops.
       ``checks-fail-scan-order``: a chain that leaves a first stage for
       another register, beside a reset synchronizer and spare cells that
       must be listed as left out, in chains that still shift cleanly.
       ``checks-fail-scan-enable``: the same case with ``scan_en`` pulsed
       inside a clock's high phase, which must fail the assertion with no
       shift mismatch.
   * - ``check-power``
     - The ``workload`` run on the routed netlists of both levels, then its
       full-load and idle windows again with their nets dumped, and the
       power of each window at the typical corner.
     - Four toggle flops without a clock gate, as busy in the idle window
       as under load, which must fail the idle limit and nothing else, and
       an SRAM whose enable net the activity files do not carry.
   * - ``check-flat-timing``
     - Both routed netlists with each level's parasitics, timed flat at SS
       and FF with the functional constraints at 833 ps. Insertion and skew
       are judged at SS. The shift mode's ``scan_en`` bound is judged at
       both corners across both levels (``scan_en``, below).
     - A top with a long trunk to one block, a top without a gate inserted
       by synthesis, and the same top with ``scan_en`` left free.
       ``checks-fail-scan-bound``: the gate case with the setup false path
       that the layout flow used to put on ``scan_en``, which leaves the
       bound with no path into the block's gates or the spine's flops.
   * - ``check-flat-timing-938``
     - The same netlists at SS and FF with a generated copy of the
       functional constraints, whose ``clk`` period and one-period bounds
       move to 938 ps while the port budgets stay in picoseconds. Setup and
       hold are judged, and insertion and skew are left to the run at
       833 ps, since the tree is the same.
     - Constraints with a maximum delay that is not one period, which the
       copy refuses to move.
   * - ``model-test``
     - The model's own bench (reference model, above).
     - A model that rounds a tie away from zero.
   * - ``check-ring-copy``
     - The copy test on the fixed sources (ring-side copies against a core
       reset, above), in ``checks-status`` and CI.
     - ``checks-fail-ring-copy``: release 2.2's sources.
   * - The fix's copy query and stub cut
     - ``flow/copy_query.py`` proves each edited copy gate equal to the
       patched next state, and ``flow/status_trim.py`` refuses a stub that
       reaches V4 or a wire end left on no pin. Both run in the fix's
       stages.
     - ``checks-fail-copy-query``: copy enables without the core reset
       term, on release 2.1's routed tile. ``checks-fail-status-trim``: a
       stub that climbs to M5 (``tests/cases/status_trim``).

The power check's counter case used to fail for a second reason. The timer
applies the activity files only where its search from the inputs reaches,
so a toggle flop whose output feeds back to its own input with no input on
the loop kept no activity, and its pins counted as missing from the share of
annotated pins. Each of the four flops now clears from a port (``rst_n``
through an AND gate), and ``checks-fail-power`` fails unless the idle limit
is the only fault reported.

Both flat runs also check that the case analysis holds ``scan_en`` at 0 and
reaches the scan enables and the gates' test enables of every region,
because the functional mode times no path from it. They then lift that case
analysis and time the shift mode's bound: an input delay of 0 at the quad
pin, 833 ps with the clock latency left out to every scan enable and gate
test enable of both clocks, and no hold check. Every region must have a
timed path into its gates and into the flops of each clock, so a false path
that hides the tree fails as surely as a late one.

Where the specification is silent
---------------------------------

* It gives no setup or hold window for the reset synchronizers. A
  ``ring_rst_n`` release within 50 ps of a ``ring_clk`` edge may be sampled
  at that edge or the next, so there the bench accepts the first beat taken
  at edge 4 or 5 and offers its first frame at edge 5. Outside that window
  it must be edge 4.
* The interface specification moves the first edge after a core reset by
  one when the release of ``rst_n`` meets its synchronizer's window, but
  gives the window no width. The ``reset_limits`` run takes 50 ps, as for
  ``ring_rst_n``.
* It does not say how long a core-side write keeps its tile's clock. The
  bench allows ten ring cycles from the write's data beat at ``ring_in``,
  which covers the farthest node, the two synchronizers and the
  acknowledge.

Not covered
-----------

* A record of more than 256 folds, which wraps onto its own first folds.
* How a synchronizer resolves a release of ``rst_n`` or ``ring_rst_n``
  inside its window, and a ring write that meets the request
  synchronizer's window. The simulators have no setup window, so the
  ``reset_limits`` and ``ring_reset`` runs show only that the logic behind
  the synchronizer gives an allowed outcome. A read closer than four cycles
  behind a write is not run.
* The rounding mode's window at the pins, which is one edge wider than at
  the registers. The bench sees the registers' window only. Without delays
  CONTROL is always written at edge 3, so the column at edge -8 always reads
  the new mode and the case where the request meets the synchronizer's
  setup window (CONTROL at edge 4) never occurs.
* Which of its allowed outcomes a crossing write took when a reset met it.
  The ``reset_limits`` run aims writes at the crossing from both sides, but
  after a core reset a withdrawn write and one taken and then cleared both
  read zero, and after a ring reset either value is allowed. The probe
  bench does not compare a ring-side copy with its core register, because
  neither keeps its name in the flattened netlist.
* The stale-lane part of R4 cannot be reached at the ports, because the
  loader writes zero weights to every lane outside a segment (the probe
  bench checks those zeros in the SRAMs). A fault in the adder tree's lane
  mask survives every run for that reason.
* Scan in the bench, which holds ``scan_en`` low. The scan shift check
  shifts through every chain of the routed netlists (own checks, above).
* Part of the timing of ``scan_en``. The shift mode now bounds it, in both
  levels and flat, at one core cycle from the quad pin to every scan enable
  and gate test enable (own checks, above). Hold from ``scan_en`` is not
  checked, and neither are its edges against running clocks, since the
  tester changes it only while the shift clocks are stopped. The scan shift
  simulation asserts that rule, but only for its own stimulus. The
  functional mode still holds it at 0.
* The chain order through synchronizers in sign-off's crossing check. The
  inserted-logic entry of each level's sign-off configuration holds
  ``scan_en`` at 0, and the crossing check takes it and every ``scan_in``
  as 0, so it searches no path along the scan chains, through a scan mux
  included (its notes in run record-2.1). The rule that a
  synchronizer's first stage leads only to its own second stage therefore
  rests on the scan chain check, which is seen failing on a chain that
  leaves a first stage for another register (``checks-fail-scan-order``).
* A CONTROL write whose data beat is taken on a ``ring_clk`` edge that
  meets a ``clk`` edge. The bench widens the window for it, but no run has
  met one, so that branch is unexercised.
* At 0.833 ns release 2.0's sign-off (run release-2.0) ran the bench on the
  RTL and on the routed netlists, coverage and mutants, with the design
  file's period, and the four-state reset simulation passed among the own
  checks that follow it. Two cases stay uncovered at that period. One is the
  rounding mode's window at the pins (above). The other is a sweep of ring
  writes across the whole ``clk`` cycle. A ring cycle is now 12 core cycles
  and 4 ps, so the phase at which ring traffic meets the synchronizers moves
  only 4 ps a ring cycle, and writes a few ring cycles apart meet them at
  nearly the same phase. No run steps a write across the cycle. The phases
  that were run are those of the ``ring`` run's ten CONTROL writes (3 ps to
  832 ps ahead of edge 1) and its held-value writes at three phases, and the
  ``reset_limits`` run's sixteen ring resets (released 30 ps to 831 ps after
  a ``clk`` edge).

Equivalence points on random cycles
-----------------------------------

Sign-off's RTL check of the tile in release 1.2's build (``signoff run
signoff/dpe_tile.toml`` on the build of 621c5df) is not a full proof. It
reports ``7 of 16966 compare points rest on 20000 random cycles``, and its
list of points names seven undecided registers of the adder tree:

* ``u_adder_tree.member7[1][0]``, ``member7[2][0]``, ``member7[2][1]``,
  ``member7[3][0]``, ``member7[3][1]`` and ``member7[3][2]``,
* ``u_adder_tree.partial_carry8[3][27]``.

The check's log gives the solver's command, with a limit of 3,000
conflicts, and the list of points left open, and nothing more on the cause.
The six ``member7[k][i]`` points are registers that the RTL holds at zero
once they are loaded: lane ``i`` is a member of segment ``k`` only with
``k`` segment ends below it, which cannot be for ``k > i``. The netlist can
tie such a register to zero, while the RTL's copy holds an unknown value up
to its first enabled edge, so only a proof over reachable states can match
them. Why ``partial_carry8[3][27]``, the top bit of the last segment's carry
row, stays open is not known; no constant in the RTL explains it. The
tile's own runs and the 20,000 random cycles give no difference at any of
the seven. The quad's RTL check in the same build is a full proof. The 833 ps
netlists of release 2.0 (run release-2.0) leave the same seven points open in
the tile, and the quad's check is again a full proof.

Mutant survivors
----------------

The sign-off mutant check draws its mutants over the RTL of each level. In
the tile's check every tile of the quad carries the mutant. The probe benches
count there as extra benches. Release 1.2's figures come from ``signoff run
CONFIG --only mutants -j 4`` with the bench of commit 9b8fc78, and
``--seed 2`` for the second draw (``runs/mutants_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - By the main bench alone
     - Survivors
   * - quad, default
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 29 of 30, 19 of 20
     - ``~core_reset_seen`` in ``accept``
   * - quad, seed 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 28 of 30, 20 of 20
     - a select constant in ``lane_weight``
   * - tile, default
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - 28 of 30, 19 of 20
     - none

Both quad survivors are traced below. Only the probe bench catches
``lane_hit[5]`` stuck at 1 (default draw) and the OR of the tile's gate
enable terms stuck at 1 (seed 2). Neither draw puts a mutant in the
normalizer's saturation logic. We applied three such changes by hand: the
zero test or the special test left out of the saturation, which the earlier
bench already caught, and the overflow test toward zero without the first
stage's lift, which only the saturation folds catch (``0xFF00`` by
``0x4000`` then reads ``0xFF800000`` toward zero).

Earlier releases drew over the same RTL without the mode (release 1.0) and
over the RTL with release 1.1's patch applied, with these results:

.. list-table::
   :header-rows: 1

   * - Commit
     - Draw
     - All modules
     - Control logic
     - Survivors
   * - d18c03e, before the probe bench
     - default
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - ``~core_reset_seen`` in ``accept``, ``lane_hit[5]`` stuck at 1
   * - bf77159
     - default
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - ``~core_reset_seen`` in ``accept``
   * - db5e7ff
     - seed 1
     - 30 of 30 (100%)
     - 20 of 20 (100%)
     - none
   * - bf87502
     - seed 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - a select constant in ``lane_weight``
   * - 1261724 and dd6c01f (release 1.1)
     - default
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - ``~core_reset_seen`` in ``accept``
   * - 1261724 and dd6c01f (release 1.1)
     - seed 2
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - the select constant in ``lane_weight``

Release 1.1's default draw put one mutant in the mode logic
(``~toward_zero`` stuck at 0 at the first stage's guard bit), which both
``formats`` and ``ring`` catch, and release 1.2's default draw draws the
same one, caught by ``formats``.

Three mutants that earlier runs left standing are now caught:

* Bit 5 of a 3:2 counter stuck at 0 in segment 3's adder tree. Segment 3
  seldom reached down to lanes 3 to 8, so many bits of the counters that
  those lanes feed never changed. The four-segment folds of the
  ``formats`` run catch it (with the present random draw, the short
  columns of the ``packing`` run do as well). We probed the trees of one
  tile outside the bench: the INT8 folds of the runs now drive every bit of
  ``x ^ y`` that can change, to both values, in every counter of all four
  segments, and an INT8 sum shows any one-bit error in a counter. Before,
  56 of these bit values in segment 3 and 25 in segment 2 were reached in
  neither format.
* ``take && header`` inverted for the loader's ``wrote`` flag. The flag then
  stays low, and a record that has written a fold and ends with an empty
  open fold writes that empty fold too, at the next fold number. A record
  that ends exactly full does not show it, because its last fold is still
  open and holds 16 lanes. The open fold is empty at the end only when the
  record ends inside a column: on the column beat that closes a full or
  four-segment fold, or on the value beat that splits a column at lane 15.
  The ``packing`` run sends these records, and the extra write shows as a
  bubble without a fold and as a cleared fold behind. The specification's
  rule for the end of a record (the open fold is written only if it holds a
  lane, and every record writes at least one fold) decides what they write.
* ``tiles_ready`` stuck at 1 in the quad node's ``core_held``. The quad
  node then counts only the core reset as reset and takes a write during
  the metadata clear. The ``ring`` run used to write only node 2 during the
  clear. It now writes every node and reads each STATUS, and the quad
  node's write goes last, well clear of the reset's own end.

The probe bench catches two mutants that no port shows:

* ``lane_hit[5]`` stuck at 1 in the loader, and with it ``offset < taken``
  stuck at 1, which writes the same kind of stray lane. Either lets a beat
  write lanes that it does not fill: lanes of the open fold at or above its
  fill, or lanes of the next fold after a split above the lanes that
  wrapped. A stray lane is either filled later or stays after the fold's
  last segment end, where the adder tree masks it out of every sum, so the
  result port never shows it. The weight image check reads the value SRAMs
  after each record and finds the stray weight where the specification
  asks for zero.
* The tile's gate enable held at 1 (``gate_en`` stuck at 1, or an OR term
  that makes it so). The interface specification rules that an open gate
  changes no result, so only the clock gating check shows it, on the first
  idle edge of any run.

The quad's draws hold the OR terms of the gate enable but neither
``gate_en`` itself nor ``offset < taken`` stuck at 1. Applied by hand to a
copy of the RTL, ``gate_en`` stuck at 1 fails every run of the probe bench
at the first idle edge, and ``offset < taken`` stuck at 1 fails the image
check of the ``packing`` run. The tile's draw of release 1.2 holds both,
and the tile's probe bench catches them in the same runs.

The same check first showed a fault of the RTL. A record that ends inside
its last column left its last beat in the loader's head register, and the
fold written at the record's end took that beat again as weights, and as a
segment end when they completed or split the column. The fix is in the
loader (``value_beat`` needs a valid head beat). The ``packing`` run now
sends such records, and the extra segment showed at the result port too.

The seed 2 draw left three mutants that the ports can show, and the runs
now have cases for them: a sticky bit of one slot's rounding (``formats``,
rounding in every slot), a header that did not clear the loader's
``expect_values`` (``packing``, a header that cuts a column short in every
tile) and an inverted condition of the core-side CONTROL update, which kept
a stale value through a core reset (``reset_limits``, CONTROL written before
the reset and read after the clear). The fourth is traced below.

No sequence at the ports or probes shows the survivors below, for these
reasons:

* Bit 6 of a constant inverted in ``head_data[16*offset[1:0] +: 16]``, in
  ``lane_weight`` of the south-east tile's loader (survivor 29 of the seed 2
  draw). The mutant check reads the select as a shift whose 7-bit amount has
  bits 3:0 at zero, bits 5:4 from ``offset[1:0]`` and bit 6 at a constant
  zero, and writes it back as a signed part-select. With bit 6 set the
  index is ``16 * offset - 64``, wholly outside the 64-bit beat, where the
  language gives an unknown value. The four-state simulator shows that: run
  on the mutated netlist of that draw, ``formats`` fails at its first column
  with unknown slots in that tile (1,379 errors). The mutant check simulates
  in two states, and that simulator takes a part-select's index modulo the
  vector's width, which gives the index without the mutant. We ran the same
  part-select alone in it, and all four offsets selected the unmutated
  lanes. Every output is then the same as without the mutant in every
  cycle, so no test can kill it in that check.
* ``p_live`` of one lane stuck at 1 (multiplier). The flag only keeps or
  drops a BF16 lane's aligned term, and ``Emax`` is taken from the T5 flags.
  A lane that is not live has a zero operand or an infinite or NaN one. A
  zero operand (also a BF16 zero or subnormal) has a zero magnitude, so the
  kept term is zero. An infinite or NaN operand sets the lane's infinity or
  NaN flag, so the segment's special code is not ``00`` and the spine
  drives the fixed infinity or NaN word in place of the sum. INT8 terms do
  not read the flag. Only the tile's ``sum_value`` of a special segment
  differs, and no quad port shows it. The quad's probe bench cannot read
  it either, because the quad's mutant check flattens the design and the
  tile's ports keep no name there. The tile's own check catches it through
  the tile's sum ports (probe bench above).
* ``~core_reset_seen`` stuck at 1 in the ring node's ``accept``. A write
  during a core reset is still dropped and flagged, because ``drop_reset``
  does not read ``accept``, and the request register is cleared with
  priority while the reset is seen. The mutant only loads ``select`` and
  ``write_value``. The core side reads them only on a rising request, and
  the core ignores requests during the reset and the clear, which outlast
  the synchronizer. The next accepted write reloads both registers in the
  cycle in which it raises the request, so the stray values are never read.
  This still holds with the writes of the ``reset_limits`` run, which meet
  the reset from both sides.
