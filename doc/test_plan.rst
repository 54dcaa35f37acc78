Test plan
=========

The quad is verified by one self-checking testbench, ``dpe_quad_tb``
(``tb/dpe_quad_tb.sv``), with the design instantiated once as ``dut``. The
tiles are tested where they stand. Expected results come from a reference
model written from the specification (``model/dpe_model_pkg.sv``), which is
bit exact for both formats and also decodes load records into folds. The
bench compares every result with the model, in order, one result for each
accepted column.

Bench structure
---------------

Each clock is made by the process that drives and samples its ports. Inputs
change a quarter period after the rising edge and outputs are sampled a
quarter period before the next one. ``clk`` runs at ``+period_ns`` (0.938 ns)
and ``ring_clk`` at 10 ns. The run is chosen by ``+test=NAME`` and the random
run takes ``+seed=N``. Random numbers come from the bench's own generator, so a
run gives the same stimulus in every simulator.

In every record that the bench sends, the reserved bits of the header and
column beats and the unused slots of each column's last value beat hold
random junk, which the tiles must ignore.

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
  flight, with no gap. After the release both readies stay low for at least
  the 256-cycle clear and rise together.
* Ring. Every beat leaves ``ring_out`` six ``ring_clk`` cycles after it was on
  ``ring_in`` (edge e to edge e + 5). Headers and write data pass unchanged,
  ID reads return ``0xA0`` plus the node, and unmapped registers read zero.
  No beat is lost outside a ring reset. Beats offered before the fourth
  ``ring_clk`` edge after ``ring_rst_n`` rises are dropped, and beats from
  that edge on are taken.

Runs
----

Together the runs take about 1.5 s in Verilator, plus 4 to 5 minutes of
compilation.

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
       that it can hold.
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
       column at lane 15. None of them may write the fold behind.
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

S6, R10, R11d and R11e are timing and
floorplan matters, covered outside the bench as ``doc/design_review.rst``
says.

Reference model
---------------

The model holds the products, ``Emax``, the truncating alignment, the 28-bit
sums, the special codes, FP32 normalization, the loader's packing and the
result slots. ``tb/dpe_model_tb.sv`` checks it against hand-worked cases
(207 checks), among them each rounding and range case of the ``formats`` run
and each packing rule. Where the specification says that the carry out of
the rounding raises ``b``, the model applies the carry before the flush test,
so a sum just below the smallest normal number rounds up to it.

Running
-------

From the project's root::

    verilator --binary --timing -Wno-fatal --top-module dpe_quad_tb \
        -f tb/bench.f -o dpe_quad_tb --Mdir build/bench/obj
    build/bench/obj/dpe_quad_tb +test=formats +period_ns=0.938

``tb/bench.f`` lists the RTL, the SRAM models, the kit's clock gate cell
model (from ``$FLOW_HOME``), the model and the bench. The same list runs in
the four-state simulator, which we use to look for unknowns after reset.

Not covered
-----------

* A record of more than 256 folds, which wraps onto its own first folds.
* A reset release inside a synchronizer's setup window, which moves the first
  edge by one. The bench changes its inputs far from the edges.
* The shortest resets. The bench holds ``rst_n`` and ``ring_rst_n`` low for
  at least eight cycles of their clocks, against the two cycles that the
  specification requires.
* The exact release edges. After a core reset the bench checks that both
  readies stay low for at least the clear and rise together, not that they
  rise at edge 262.
* The spacing limits of the ring. Apart from a write right behind another,
  the bench lets each frame leave the ring before it sends the next, so
  writes six cycles apart (and five, where the second is dropped) and a read
  four cycles after a write are not run.
* A core-side write whose crossing is still in progress when either reset
  arrives, and a write accepted in the two to three ring cycles before the
  ring side sees a core reset, which is lost without a flag. The bench does
  not aim a write at these windows.
* The stale-lane part of R4 cannot be reached at the ports, because the
  loader writes zero weights to every lane outside a segment. A fault in the
  adder tree's lane mask survives every run for that reason.
* Scan. ``scan_en`` is held low.

Mutant survivors
----------------

The sign-off mutant check draws its mutants over the RTL of each level. In
the tile's check every tile of the quad carries the mutant. Three mutants
that earlier runs left standing are now caught:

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

No sequence at the ports shows the survivors below, for these reasons:

* ``p_live`` of one lane stuck at 1 (multiplier). The flag only keeps or
  drops a BF16 lane's aligned term, and ``Emax`` is taken from the T5 flags.
  A lane that is not live has a zero operand or an infinite or NaN one. A
  zero operand (also a BF16 zero or subnormal) has a zero magnitude, so the
  kept term is zero. An infinite or NaN operand sets the lane's infinity or
  NaN flag, so the segment's special code is not ``00`` and the spine
  drives the fixed infinity or NaN word in place of the sum. INT8 terms do
  not read the flag. Only the tile's ``sum_value`` of a special segment
  differs, and no quad port shows it.
* ``offset < taken`` stuck at 1 in the loader's ``lane_hit``, and
  ``lane_hit[5]`` stuck at 1. Both let a beat write lanes that it does not
  fill: lanes of the open fold at or above its fill, or lanes of the next
  fold after a split above the lanes that wrapped. Lanes below the fill are
  never written, and segment ends fall only on filled lanes, so every lane
  inside a segment holds the weight and row of the beat that filled it. A
  stray lane is either filled later or stays after the fold's last segment
  end, where the adder tree masks it out of ``Emax``, the special codes and
  the sums. The junk in the unused slots of every last value beat reaches
  such lanes under these mutants and still shows at no port. Only the zero
  weights that the specification asks for outside the segments differ, in
  the value SRAM.
* ``gate_en`` stuck at 1 (clock control). The enable is an OR of the open
  conditions, one of which is CONTROL bit 0, so the mutant acts as that bit
  held at 1 (during reset and the clear the gate is open anyway). The
  interface specification rules that the bit changes no result. The ``ring``
  run checks columns and loads with the bit set in every node, and the
  ``isolated`` run columns with it set in one tile. Only power shows the
  mutant.
* ``~core_reset_seen`` stuck at 1 in the ring node's ``accept``. A write
  during a core reset is still dropped and flagged, because ``drop_reset``
  does not read ``accept``, and the request register is cleared with
  priority while the reset is seen. The mutant only loads ``select`` and
  ``write_value``. The core side reads them only on a rising request, and
  the core ignores requests during the reset and the clear, which outlast
  the synchronizer. The next accepted write reloads both registers in the
  cycle in which it raises the request, so the stray values are never read.
