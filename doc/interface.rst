Tupiza-DPE interface
====================

``dpe_quad`` has two clock domains. Columns, weight loads and results run on
``clk``, and the register ring on ``ring_clk``, which is asynchronous to it.
Every port of a domain is sampled and driven at the rising edge of its clock,
and every output is driven from registers, so no output depends on an input
in the same cycle. The number formats, the load record, the result slot and the
ring frame are defined in the specification (``specification.rst``) and are
not repeated here.

We number the rising edges of ``clk``. A column or a load beat is *accepted at
edge n* when its valid and ready were both high in the cycle that ends at edge
n. Data inputs are ignored while their valid is low (in four-state simulation
they may be unknown then).

Quad ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, low active
   * - ``stream_data``
     - in
     - 256
     - clk
     - south
     - 16 elements, element ``r`` in bits ``16r+15:16r``
   * - ``stream_fold``
     - in
     - 8
     - clk
     - south
     - fold that every tile applies to this column
   * - ``stream_valid``, ``stream_ready``
     - in, out
     - 1, 1
     - clk
     - south
     - column handshake
   * - ``load_data``, ``load_first``, ``load_last``
     - in
     - 64, 1, 1
     - clk
     - south
     - weight records
   * - ``load_valid``, ``load_ready``, ``load_busy``
     - in, out, out
     - 1, 1, 1
     - clk
     - south
     - load handshake and completion
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - south
     - ring clock and its reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - south
     - ring entry
   * - ``result_valid``, ``result_mask``, ``result_data``
     - out
     - 1, 16, 640
     - clk
     - north
     - results
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - north
     - ring exit
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 40
     -
     - south
     - scan
   * - ``scan_out``
     - out
     - 40
     -
     - north
     - scan

Outputs in reset
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - While the core is in reset or clearing its metadata
     - While the ring is in reset
   * - ``stream_ready``, ``load_ready``, ``load_busy``
     - 0
     - unaffected
   * - ``result_valid``, ``result_mask``, ``result_data``
     - 0
     - unaffected
   * - ``ring_out_valid``
     - unaffected
     - 0
   * - ``ring_out_data``
     - unaffected
     - meaningful only while ``ring_out_valid`` is high

Stream port
-----------

* A column is accepted at an edge where ``stream_valid`` and ``stream_ready``
  are both high. The sender may raise, hold or drop ``stream_valid`` at any
  time. A column offered while ``stream_ready`` is low is simply not taken.
* ``stream_ready`` is low while the core is in reset or clearing its
  metadata, and for one cycle for each write bubble. It is high otherwise.
  Bubbles occur only while ``load_busy`` is high, so with no load under way
  the stream is never stalled. Two bubbles can follow each other.
* One column can be accepted every cycle.
* ``stream_fold`` names the fold that every tile applies to the column. A
  fold that a tile never loaded since the last core reset gives no sums there,
  so its four mask bits are clear.

Result port
-----------

* For a column accepted at edge n, ``result_*`` is driven at edge n + 14 and
  sampled by the consumer at edge n + 15. The latency is 14 edges, counted from
  the accepting edge to the launching edge, and it does not change with gaps,
  bubbles or loads.
* ``result_valid`` is high for one cycle for each accepted column, in the
  order of acceptance, so the consumer matches results to columns by order.
  A column whose folds hold no segments gives a result with a zero mask.
* The result port has no ready. The consumer takes every result.
* The slots, the mask and the values follow the specification (result format
  and FP32 normalization), with BF16 sums rounded in the mode that the column
  reads (rounding mode against columns). The sums of all four tiles for one
  column leave in the same result.

Load port
---------

* A beat is accepted at an edge where ``load_valid`` and ``load_ready`` are
  both high. ``load_ready`` can fall at any edge, also inside a record. The
  sender may hold or withdraw a beat that was not taken.
* Records follow the specification (load records and packing), which also
  says what a header does to a record still open. A beat with ``load_first``
  low that arrives outside a record, after a core reset or after a record's
  ``load_last``, is taken and dropped in the spine. It wakes no tile and does
  not raise ``load_busy``.
* ``load_busy`` rises at the edge that accepts a header, so for a header
  accepted at edge a it is sampled high from edge a + 1. It stays high until
  every fold of every accepted record has been written, and it is low while
  the core is in reset.
* The stream cannot hold a load off. With no further records, ``load_busy``
  falls within 64 cycles of the edge that accepted the last beat of the last
  record, at any stream rate. The figure is about twice what the loader's
  queue and staging register can hold back.
* Outside a core reset and its clear, ``load_ready`` is never low for more
  than 64 cycles in a row. Each tile drains its queue behind at most one
  staged fold at a time, and the stream cannot hold off the bubbles that
  write the folds.

Column read against fold write
------------------------------

A column and a fold write meet on the tile's SRAM read port. The write takes a
write bubble (specification, write bubble), and the order at the ports is:

* A column accepted no later than the edge that accepted the header of the
  record that rewrites a fold reads the fold's old contents.
* A column accepted at edge n, where ``load_busy`` was low when sampled at
  edge n, reads the weights of every record whose last beat was accepted
  before edge n.
* Between these two, a column reads the old or the new fold. For each
  rewritten fold there is one bubble (a cycle with ``stream_ready`` low outside
  reset) such that columns accepted before it read the old fold and columns
  accepted after it read the new one. Which bubble serves which fold is not
  visible at the ports.
* Two records that write the same fold of one tile take effect in the order
  of their headers. A record of more than 256 folds wraps, and its later folds
  overwrite its earlier ones.

Load against stream
-------------------

* The two handshakes are independent, and a column and a load beat can be
  accepted at the same edge.
* A load changes neither the latency nor the order of results. Its only
  effect on the stream is the bubbles.
* Each fold written costs the stream at most one cycle. With records to one
  tile at a time it costs exactly one. When folds of several tiles wait
  together, one bubble can serve them all.

Register ring
-------------

Frames follow the specification (register ring). The cycle rules of this
section (the write spacing, the read distance and the mode window) hold for
``clk`` periods from 833 to 938 ps with ``ring_clk`` at 10 ns. At the ports:

* ``ring_in_*`` is sampled at the rising edges of ``ring_clk``. A beat taken
  at edge e is driven on ``ring_out_*`` at edge e + 5, after six register
  stages, with the same spacing as it entered. A read frame leaves with its
  data beat replaced by the register's value.
* Frames can follow each other without a gap.
* A frame for node 5, 6 or 7 passes unchanged. An unmapped register reads
  zero, and a write to it is ignored.

Registers
~~~~~~~~~

Every node (0 quad, 1 SW, 2 SE, 3 NW, 4 NE) has these registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Reset
     - Contents
   * - 0x0
     - ID
     - ring
     - constant
     - read only, ``0xA0`` plus the node number
   * - 0x1
     - CONTROL
     - core
     - 0x00 by a core reset
     - bit 0 holds the node's clock gates open (tile: the root gate; quad: the
       spine's valid gates). In node 0, bit 1 selects round toward zero for
       BF16 sums. The other bits are stored with no function.
   * - 0x2
     - SCRATCH
     - core
     - 0x00 by a core reset
     - stored, no function
   * - 0x3
     - STATUS
     - ring
     - bits 1:0 are 0 after a ring reset and kept by a core reset (bits 2
       and 3 show the present state)
     - bit 0 a write was dropped because the crossing was busy, bit 1 a write
       was dropped because the core was in reset (both sticky, cleared by
       writing 1 to them), bit 2 crossing busy, bit 3 core in reset (from
       the reset to the end of the metadata clear, as the ring side sees it,
       core reset below), bits 7:4 read 0

Writes to ID are ignored. In release 2.2 the drop bits of STATUS became
write-one-to-clear. Release 2.1 cleared them at every read of STATUS, so a
poll of bit 2 erased a drop before the handler saw it.

* A read of STATUS returns bits 0 to 3, with bits 7:4 at 0, and changes none
  of them.
* A write to STATUS clears bit 0 if its data bit 0 is 1, and bit 1 if its
  data bit 1 is 1. Data bits 7:2 are ignored, and bits 2 and 3 go on showing
  the present state.
* STATUS is a ring-side register, so a write to it is taken at its data
  beat with no crossing. It is never dropped, sets no drop bit, needs no
  spacing after a core-side write and is taken while the core is in reset.
* A drop bit is set only at the data beat of a dropped write to CONTROL or
  SCRATCH of its node, and cleared only at the data beat of a write to
  STATUS of that node. Beats reach a node one a cycle, so a set and a clear
  never meet at one node in one cycle.

Software reads STATUS, writes the value that it read back to STATUS at once,
and only then handles what it showed (a retry of the dropped write, say). A
bit that reads 1 stands for every drop of its kind up to the write-back, so
the handler checks every core-side write to that node sent before the
write-back (by reading it back), not only one. A set bit cannot tell a
second drop from the first.

* A drop after the write-back sets its bit again, which the next read shows,
  even when the bit was already set at the first read.
* A drop between the read and the write-back on a bit that read 0 survives
  the write-back, because that bit's data bit is 0.

A write-back that follows the retry also clears the flag of a retry that was
dropped in its turn, so the write-back comes first.

Core-side registers
~~~~~~~~~~~~~~~~~~~

* A write to CONTROL or SCRATCH crosses to ``clk`` and is acknowledged back.
  While it crosses, STATUS bit 2 of that node reads 1.
* Writes to core-side registers of one node whose headers enter ``ring_in`` at
  least six ``ring_clk`` cycles apart are all taken. At five cycles the
  second write finds the crossing still busy. A write that reaches a node
  whose crossing is still busy is dropped and sets STATUS bit 0. Writes to
  different nodes need no spacing.
* A write that reaches a node while that node's STATUS bit 3 is set is
  dropped and sets STATUS bit 1.
* A read returns the ring side's copy. A read whose data beat enters
  ``ring_in`` at least four ``ring_clk`` cycles after the data beat of a write
  that was taken returns the written value. A read closer to the write
  returns the old or the new value.
* A read of CONTROL or SCRATCH returns a value that was written, or zero,
  never a mix of the two. Around a core reset it returns the written value
  or zero, and zero once STATUS bit 3 of its node has read 1.

Ring against core traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

Ring traffic has no effect on columns or loads. Its only effect on results is
the rounding mode, CONTROL bit 1 of node 0, which the next section covers.
CONTROL bit 0 only keeps clock gates open, which costs power and changes no
result. SCRATCH has no function.

Rounding mode against columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL bit 1 of node 0 selects how BF16 sums are rounded (specification,
FP32 normalization). At 0 they round to nearest even. At 1 they round toward
zero, and a finite sum too large for FP32 gives the largest finite number
with its sign in place of an infinity. The bit is 0 after every core reset,
so each core reset returns the quad to nearest even. In normal operation software writes CONTROL, reads it back and only then
sends the columns that need the new mode:

* Every column accepted after the write has taken effect uses the new mode.
  A read-back of node 0's CONTROL that returns the written value shows that
  it has, so columns accepted after that read's data beat leaves
  ``ring_out`` use the new mode, until the next core reset or CONTROL write.
* All 16 slots of a column use one mode, whatever happens to CONTROL while
  the column is in flight.
* The mode changes neither the latency nor the order of results, nor the
  mask or the column indices. INT8 slots and special codes are the same in
  both modes.

A write that changes bit 1 while columns stream takes effect within a window
of at most two edges. We number the ``clk`` edges at the ``clk`` pin and take
as edge 1 the first one after the ``ring_clk`` edge, at the ``ring_clk`` pin,
at which the quad node takes the write's data beat. Node 0 takes ``ring_in_*``
straight from the pins, so that is the ``ring_clk`` edge at which the data
beat is sampled at ``ring_in``.

.. list-table::
   :header-rows: 1

   * - Column accepted at edge
     - At the pins
     - At the registers
   * - -10 or earlier
     - old mode
     - old mode
   * - -9
     - old or new mode
     - old mode
   * - -8
     - old or new mode
     - old or new mode
   * - -7 or later
     - new mode
     - new mode

The mode switches exactly once, with no switch back. Once a column has read
the new mode, every column accepted after it reads the new mode too. The
last column of the table counts both edges at the spine's registers, as a
simulation without delays sees them, and its window is one edge narrower.

The ring side raises its request at the edge that takes the data beat. Two
synchronizer flops on ``clk`` pass it on, so CONTROL is written at edge 3 or 4
counted at the registers, and a column accepted at edge n reads the mode held
after edge n + 11 (specification, normalization stages). At the pins the
window opens one edge earlier, because the spine's ``clk`` registers are
clocked later after their pin than its ``ring_clk`` registers, by less than a
period. At SS in release 1.2's build (run release-1.2) they are clocked 296
to 357 ps and 162 to 188 ps after their pins (specification, clock tree).
The first synchronizer edge after the request can then be edge 0 at the pin.

Writes that are dropped or meet a reset:

* A write dropped because node 0's crossing was busy (STATUS bit 0) leaves
  the mode as it was.
* A core reset clears CONTROL, so the mode is nearest even after every core
  reset. A write lost around a core reset, whether dropped with STATUS bit 1
  or withdrawn without a flag (core reset, below), therefore leaves the mode
  at nearest even, whatever it was before.
* Software writes CONTROL again after each core reset and reads it back
  before it sends columns that need round toward zero. The read-back returns
  the ring side's copy, which the core reset and the metadata clear also
  clear. Node 0's ring side counts the core as in reset until the clear is
  over, at least 262 ``clk`` edges (about 218 ns at 833 ps), far longer
  than its two-flop synchronizer on ``ring_clk`` needs to see it. A
  read-back made once STATUS bit 3 of node 0 reads 0 therefore never shows
  a value that the core has lost.
* A ring reset leaves CONTROL and the mode as they are. A write that meets
  a ring reset may or may not take effect, as for any core-side register.
  Once STATUS bit 2 of node 0 reads 0, the read-back tells which.

Resets against traffic
----------------------

What each reset does inside the design, its release edge and the time it must
be held are in the specification (core reset, ring reset). At the ports that
gives the following outcomes.

Core reset
~~~~~~~~~~

* Columns accepted before ``rst_n`` falls give their results, correct and in
  order, up to some column, and no result after that one. The results that
  leave are a prefix of the columns, with no gap. After the reset
  ``result_valid`` stays low until new columns are accepted.
* ``stream_ready`` and ``load_ready`` are low from the third ``clk`` edge
  after ``rst_n`` falls, one edge before the reset reaches the nodes, until
  the clear is over. ``load_busy`` is low from the fourth edge. Each is one
  edge later when the fall meets the synchronizer's setup window. No
  transfer is accepted while the logic behind its port is in reset.
* A record in progress is dropped. Every fold then reads as never loaded, so
  every record must be sent again, each starting with its header.
* ``stream_ready`` and ``load_ready`` are high again from edge 262, counting
  as edge 1 the first ``clk`` edge at which the synchronizer samples ``rst_n``
  high, so the first column or beat is accepted at edge 263. At that edge a
  column or a beat is accepted as at any other edge. A column then gives a
  result with a zero mask. A beat then is dropped unless it is a header.
* The ring goes on through the reset and the clear. ID and STATUS can be
  read, STATUS can be written, reads of CONTROL and SCRATCH return zero,
  STATUS bit 3 reads 1, and core-side writes are dropped with STATUS bit 1.
  The core reset leaves STATUS bits 0 and 1 as they were.
* STATUS bit 3 of a node is its core's reset-and-clear level passed through
  a two-flop synchronizer on ``ring_clk``. It is set at the second or third
  ``ring_clk`` edge after the fourth ``clk`` edge after ``rst_n`` falls (one
  ``clk`` edge later when the fall meets the synchronizer's setup window).
  It is cleared at the second or third ``ring_clk`` edge after ``clk`` edge
  259 of the release in a tile (nodes 1 to 4) and after edge 262 in node 0,
  counting edges as above.
* The ring side sees the end of a core reset through a synchronizer. A
  core-side write that reaches its node around that time is either taken, or
  dropped with STATUS bit 1 set. It is never lost without the flag. A write
  made after a read of that node's STATUS has returned bit 3 clear is taken,
  if the spacing above is kept.
* A core-side write that its node accepts in the two to three ``ring_clk``
  cycles before the node's ring side sees a core reset (STATUS bit 3) is
  withdrawn and lost without a STATUS flag, and so is a write whose crossing
  is still in progress when the reset begins. This is a known behaviour.
  After the reset the register and its copy read zero.

Ring reset
~~~~~~~~~~

* Frames on the ring are lost. ``ring_out_valid`` is driven low from the
  fourth ``ring_clk`` edge after ``ring_rst_n`` falls, one edge later when the
  fall meets the synchronizer's setup window, and beats already on the ring
  can leave before that edge. It stays low during the reset and until the
  first beats taken after it reach ``ring_out``.
* Columns, loads and results go on unchanged. CONTROL and SCRATCH keep their
  values, and STATUS bits 0 and 1 are cleared.
* The ring takes its first beat at the edge that the specification states
  (ring reset). A frame whose header is offered at that edge is taken by every
  node. A sender offers nothing before it, because a frame that straddles the
  release loses its header and its data beat would be taken as one.
* A core-side write whose crossing is in progress when the ring reset arrives
  may or may not take effect. Either way the register's copy agrees with the
  register once STATUS bit 2 of that node reads 0.

Both resets together, as at power-up, start every domain afresh.

Tile ports
----------

These are the ports of ``dpe_tile`` as the spine drives them. All tile pins
sit on the spine-facing edge (east in the tile's own frame). Inputs are
registered at the pins and outputs leave from registers at the pins, except
the clocks, ``scan_en`` and the static ``tile_id``. The tile's port budgets,
one set for all four placements, are in the timing budgets
(``timing_budgets.rst``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - resets, synchronized in the spine, low active
   * - ``tile_id``
     - in
     - 2
     - tied in the spine
   * - ``wake``
     - in
     - 1
     - opens the clock gate one edge ahead of work
   * - ``col_valid``, ``col_fold``, ``col_data``
     - in
     - 1, 8, 256
     - broadcast column
   * - ``col_bubble``
     - in
     - 1
     - this slot is a write bubble granted to this tile
   * - ``col_ready``
     - out
     - 1
     - out of reset and metadata clear done
   * - ``ld_valid``, ``ld_first``, ``ld_last``, ``ld_data``
     - in
     - 1, 1, 1, 64
     - steered load beats
   * - ``ld_ready``
     - out
     - 1
     - the input queue can take every beat that may be in flight
   * - ``ld_pending``
     - out
     - 1
     - one-cycle pulse for each fold staged
   * - ``ld_busy``
     - out
     - 1
     - a record or fold is held anywhere in the loader
   * - ``sum_valid``, ``sum_mask``, ``sum_value``
     - out
     - 1, 4, 112
     - segment sums, segment ``k`` in bits ``28k+27:28k``
   * - ``sum_exponent``, ``sum_column``, ``sum_format``, ``sum_special``
     - out
     - 9, 32, 1, 8
     - the fold's ``Emax``, column indices, format, special codes
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring hop in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring hop out
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Cycle rules between spine and tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges count from the edge at which the quad accepts the column or beat.

.. list-table::
   :header-rows: 1

   * - Signal
     - Rule
   * - ``wake``
     - Driven from the south bar at edge 0 for every accepted column (all
       tiles) and every beat of a record (the tile that the record names, all
       four for a header). A beat outside a record wakes no tile. The tile's
       ``gate_en`` register takes it at edge 1, and the gate passes edge 2.
   * - ``col_*``, ``col_bubble``
     - Driven from the spine's centre at edge 1 and taken by T1 at edge 2. A
       granted bubble arrives as ``col_valid`` low with ``col_bubble`` high,
       only at the tiles that it serves.
   * - ``ld_*``
     - A beat accepted at edge a is taken into the south bar's capture
       register at a, driven from the centre's steer register at a + 1 and
       is in the tile's input register after a + 2. Headers go to all four
       tiles, other beats of a record to the named tile only.
   * - ``ld_ready``
     - Registered in the tile, and high while the loader's head register and
       input queue (eight beats in all, the head and seven behind it) hold
       at most one beat. The spine takes it into the centre one edge later
       and drives ``load_ready`` from the south bar one edge after that.
       After a tile lowers ``ld_ready`` at edge t, beats accepted up to edge
       t + 2 still arrive, so with the beat in its input register the tile's
       queue takes at most five more. The tile asserts that a beat never
       meets a full queue. ``load_ready`` is high only when all four tiles
       show ``ld_ready`` and ``col_ready`` and the core is out of reset.
   * - ``ld_pending``
     - A one-cycle pulse for each fold staged, taken straight from the tile
       pins into the south bar. The pulse lowers ``stream_ready`` for one
       cycle and sets the tile's bit of the grant register, which marks the
       next slot as that tile's bubble. A tile stages no second fold before
       the first is written, so it never has two requests outstanding.
   * - ``ld_busy``, ``load_busy``
     - ``ld_busy`` is a registered level. ``load_busy`` is high while any
       tile's ``ld_busy`` is high or a beat is still in the spine.
   * - ``col_ready``
     - High from the end of the tile's clear until the next core reset. The
       spine raises ``stream_ready`` and ``load_ready`` only when all four are
       high.
   * - ``sum_*``
     - Driven from the tile's pins at edge 10 and captured in the spine's
       centre at edge 11. The four tiles' ``sum_valid`` agree in every cycle,
       which the quad asserts.
   * - ``ring_*``
     - One register stage a node on ``ring_clk``.
   * - ``rst_n``, ``ring_rst_n``
     - Synchronized and pipelined in the spine. The tile's reset capture
       register is the last stage, so every node of a domain leaves reset on
       the same edge.

Scan ports
----------

``scan_en`` is low in ``func`` mode. In ``shift`` mode it is high, both clocks
run at 10 ns and each ``scan_in`` bit shifts into its chain, one chain to a
clock, as the specification lists them (scan).
