Tupiza-DPE specification
========================

Tupiza-DPE is a quad of four sparse dot-product tiles around a vertical spine,
in ASAP7 at 1,066 MHz (938 ps). A stationary matrix is pruned and packed into
folds. A fold is 16 nonzero weights on 16 lanes, with each lane's source row
and the output columns that the lanes feed. Each tile holds up to 256 folds in
SRAM. Every cycle one streaming column of 16 elements enters at the south edge
and is broadcast to all four tiles, and each tile applies one fold to it. Each
tile returns up to four segment sums a cycle. The spine normalizes them to
FP32 and merges them onto a 640-bit result port at the north edge. That is 64
nonzero MACs a cycle for the quad.

The clock is the LPDDR5X-8533 controller clock (data rate over eight), so
weight loads cross no clock domain. The register ring runs on its own 100 MHz
clock.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level (holds the spine logic)
     - ``dpe_quad``
   * - Hard partition, four instances
     - ``dpe_tile``: ``u_tile_sw``, ``u_tile_se``, ``u_tile_nw``, ``u_tile_ne``
   * - Tile number ``t`` (``tile_id``)
     - SW 0, SE 1, NW 2, NE 3
   * - Clocks
     - ``clk`` (core, 938 ps), ``ring_clk`` (10 ns, asynchronous to ``clk``)
   * - Modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - Lanes per tile
     - ``LANES`` = 16

Number formats
--------------

Elements and weights are 16 bits wide. Each fold carries a format bit written
by the loader (0 INT8, 1 BF16). A column is read in the format of the fold that
it meets in each tile.

INT8
  The low byte is a signed two's complement number. Bits 15:8 are ignored. The
  multiplier takes the magnitude (0 to 128) and the sign.

BF16
  Bit 15 is the sign, bits 14:7 the biased exponent ``e`` (bias 127) and bits
  6:0 the fraction ``f``. The significand is ``{1, f}`` (8 bits) for
  ``1 <= e <= 254``. An operand with ``e = 0`` is zero (subnormals are
  flushed). ``e = 255`` with ``f = 0`` is infinity, and with ``f != 0`` NaN.

Products
--------

For each lane the product of the element ``x`` and the weight ``w`` has the
sign ``sx ^ sw`` and an unsigned 16-bit magnitude ``P`` from one 8x8 array.

* INT8: ``P = |x| * |w|`` (at most 16,384), exponent 0.
* BF16: ``P = sig(x) * sig(w)`` and the product exponent ``E = ex + ew``
  (9 bits, 2 to 508). ``P`` is zero when either operand is zero.

A BF16 product is *live* when both operands are finite and nonzero. It is NaN
when either operand is NaN or an infinity meets a zero, and infinite when
either operand is infinite and it is not NaN. INT8 products are never special.

Segments
--------

The fold's metadata holds for each lane a 4-bit source row and a segment-end
bit, up to four 8-bit column indices and the segment count ``n`` (0 to 4).
Segment 0 holds lanes 0 up to the first lane with its end bit set, segment 1
the lanes after it up to the second, and so on. A lane after the last end bit
belongs to no segment and never contributes (the loader also writes zero
weights there). Segment ``k`` carries column index ``k`` and produces sum ``k``.

Adder tree (bit exact)
----------------------

The tree sums each segment in 28-bit two's complement.

BF16 folds
  ``Emax`` is the largest ``E`` over the lanes that are inside a segment and
  live. With no such lane ``Emax = 0``. Each lane in a segment forms the term

  ``T = ({P, 7'b0} >> (Emax - E))``

  as a 23-bit magnitude placed in bits 22:0, truncated, and zero when the
  shift is 23 or more or the lane is not live. The term is negated (two's
  complement) when the product is negative. The segment sum is the 28-bit sum
  of its terms, exact because 16 terms below ``2**23`` cannot overflow. The
  value of a sum ``S`` is ``S * 2**(Emax - 275)``.

INT8 folds
  The term is ``P`` unshifted, negated when the product is negative, and the
  sum is the 28-bit sum of the segment's terms. ``Emax`` is reported as 0.

Special values (BF16 only) travel beside the sum as a 2-bit code per segment:
``00`` none, ``01`` plus infinity, ``10`` minus infinity, ``11`` NaN. A
segment is NaN if a lane in it is NaN or holds both infinite signs, and
infinite if any lane in it is infinite otherwise.

One exponent serves the whole fold, so the value of a sum can depend on the
other columns that the loader packed into the same fold. Users who need a
column's sum independent of its neighbours must load each such column in a
fold of its own.

FP32 normalization (spine)
--------------------------

For each slot with a sum, the spine forms a 32-bit value.

* INT8: the 28-bit sum sign-extended to 32 bits.
* BF16 special: ``0x7F800000`` (plus infinity), ``0xFF800000`` (minus
  infinity), ``0x7FC00000`` (NaN).
* BF16 zero sum: ``0x00000000``.
* Otherwise, with ``M = |S|`` and ``p`` the position of its leading one
  (0 to 27), the biased exponent is ``b = p + Emax - 148``. The significand is
  ``M`` rounded to 24 significant bits, to nearest with ties to even; a carry
  out of the rounding raises ``b`` by one. When ``b <= 0`` the result is a zero
  with the sum's sign (flushed). When ``b >= 255`` it is an infinity with the
  sum's sign. Otherwise it is ``{sign, b[7:0], fraction[22:0]}``.

Weight loading
--------------

Load port
~~~~~~~~~

The load port is a 64-bit valid/ready port. A beat is taken at a rising edge
of ``clk`` where ``load_valid`` and ``load_ready`` are both high. A record is a
header beat, marked by ``load_first``, then column beats and value beats, with
``load_last`` on its final beat. A record whose header has ``load_last`` set
consists of the header alone.

.. list-table:: Header beat (``load_first`` = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - tile (0 SW, 1 SE, 2 NW, 3 NE)
   * - 15:8
     - first fold
   * - 16
     - format (0 INT8, 1 BF16)
   * - 63:17, 7:2
     - reserved, ignored

.. list-table:: Column beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - output column index
   * - 31:16
     - row bitmap (bit ``r`` set: row ``r`` of this column holds a nonzero)
   * - 63:32, 15:8
     - reserved, ignored

A column beat is followed by ``ceil(popcount(bitmap) / 4)`` value beats, which
hold the nonzero weights in ascending row order, four to a beat, the first in
bits 15:0. Unused slots of the last value beat are ignored. A column with an
empty bitmap has no value beats.

A sender ends every record with ``load_last``. A beat with ``load_first``
high always starts a new record: the spine shows every header to all four
tiles, and a tile with a record in progress drops that record's open fold
(folds it has already closed are still written). After a core reset the
loader drops every beat until the next header.

Packing
~~~~~~~

Nonzeros are packed onto lanes in order, starting with lane 0 of the first
fold. For each column with a nonempty bitmap:

1. If the open fold has four segments or 16 filled lanes, it is closed and the
   next fold (fold number plus one, modulo 256) is opened.
2. Each nonzero fills the next lane with its weight and its row. When lane 15
   is filled and nonzeros remain, lane 15 ends a segment with this column's
   index, the fold is closed and the rest goes on in the next fold as a new
   segment with the same index.
3. The column's last nonzero ends a segment with the column's index.

A column with an empty bitmap takes no segment, gives no sum and does not
count towards the four. At the record's end the open fold is written if it
holds any lane. Every record writes at least one fold, so a record whose
columns are all empty (or a header alone) writes an empty fold at its first
fold number. A fold that is closed full at the record's end is not followed by
an empty fold. Every lane of a new fold starts with a zero weight and row 0.

SRAM layout
~~~~~~~~~~~

Value SRAM ``k`` (``fakeram_256x64``, k = 0 to 3) holds lanes ``4k`` to
``4k+3``, lane ``4k+j`` in bits ``16j+15:16j``, at the fold number as address.
The metadata SRAM (``fakeram_256x128``) holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - source row of lane ``i`` in bits ``4i+3:4i``
   * - 79:64
     - segment-end bit of lane ``i`` in bit ``64+i``
   * - 111:80
     - column index of segment ``k`` in bits ``80+8k+7:80+8k``
   * - 114:112
     - segment count
   * - 115
     - format
   * - 127:116
     - zero

After a core reset each tile writes zero into all 256 metadata words (256
cycles), so a fold never loaded has no segments and gives no sums.

Write bubble
~~~~~~~~~~~~

A tile assembles a fold while it streams. A finished fold moves to a staging
register and the tile pulses ``ld_pending`` for one cycle. The spine counts
outstanding requests for each tile and grants each with exactly one write
bubble: a cycle in which ``stream_ready`` is low and in which the spine marks
the empty slot with ``col_bubble`` for every tile that it serves. One bubble
can serve several tiles. The tile writes the staged fold to all five SRAMs
only when a marked slot reaches its read stage, never in an ordinary gap of
the stream. The tile's loader stalls while its staging register is full.

For a given tile and fold, a column accepted before the bubble that writes it
reads the old fold, and a column accepted after that bubble reads the new one.
A stream is never stalled while no load is under way. While loading, each
fold written costs the stream one cycle.

``load_busy`` rises in the cycle after a header is accepted and stays high
until every fold of every accepted record has been written. A column accepted
at an edge where ``load_busy`` was low in the cycle before reads the weights
of every record whose last beat was accepted before that edge.

Streaming and results
---------------------

A column is accepted at a rising edge where ``stream_valid`` and
``stream_ready`` are high. Its sums leave at the 14th rising edge after the
one that accepted it (14 cycles of latency, at every load and stall). One
column can be accepted every cycle.

``result_valid`` is high for exactly one cycle for every accepted column, in
order. ``result_data`` holds 16 slots of 40 bits. Slot ``4t + k`` carries tile
``t``'s segment ``k``: the column index in bits 39:32 and the FP32 or INT8
value in bits 31:0. ``result_mask`` bit ``4t + k`` is set when that segment
exists in the fold that the column met in tile ``t``. A slot whose mask bit is
clear reads zero, and with ``result_valid`` low every result output reads
zero. The result port has no ready.

Pipeline
--------

Edges count from the edge that accepts a column.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
     - Work
   * - 0
     - operand buffer
     - spine, south bar
     - capture column, fold and bubble marks; register each tile's ``wake``
   * - 1
     - broadcast
     - spine centre
     - drive ``col_*`` to the four tiles
   * - 2
     - T1 input
     - tile pins
     - capture the column, fold index or staged fold to the SRAM address
   * - 3
     - T2 read
     - tile
     - five SRAMs read the fold, or write the staged fold in a bubble
   * - 4
     - T3 fold register
     - tile
     - register SRAM words and the column
   * - 5
     - T4 crossbar
     - tile
     - each lane picks its element, operands decoded for both formats
   * - 6
     - T5 multiply 1
     - tile
     - partial products, exponent sums, live flags
   * - 7
     - T6 multiply 2
     - tile
     - 16-bit products; ``Emax`` by comparing all pairs
   * - 8
     - T7 align
     - tile
     - shift to ``Emax``, invert negative terms, 28-bit terms
   * - 9
     - T8 tree 1
     - tile
     - segmented reduction, first half
   * - 10
     - T9 tree 2
     - tile pins
     - four segment sums registered at the pins
   * - 11
     - capture
     - spine centre
     - four tiles' sums
   * - 12
     - normalize 1
     - spine
     - leading-one position and shift
   * - 13
     - normalize 2
     - spine
     - round, exponent, pack
   * - 14
     - result register
     - spine, north bar
     - drive ``result_*``

The plan held 13 edges with the multiply in one stage. The multiply takes two
stages (about 820 ps at SS in one), which leaves two of the 16 allowed edges
spare.

Clocks, gating and resets
-------------------------

Tile clock gate
~~~~~~~~~~~~~~~

Each tile gates its whole clock tree with one clock gate at its clock pin. The
gate's enable is a register on an ungated branch, updated every edge:

``gate_en <= wake | wake_held | busy | loading | ring_request | hold | resetting``

where ``wake_held`` is ``wake`` one edge later, ``busy`` is any valid bit of
the tile's pipeline (T1 to T9 and the sum outputs), ``loading`` covers the
loader's queue, assembly and staging registers and the load input register,
``ring_request`` the ring crossing in progress, ``hold`` the CONTROL register's
bit 0 and ``resetting`` the core reset and the metadata clear. The spine
raises ``wake`` at edge 0 for every accepted column (all tiles) and for every
load beat (the addressed tile), so that the gate passes the edge on which T1
captures, and ``wake_held`` keeps it open until ``busy`` covers the work. All
four tiles therefore see every edge from T1 on, and their ``sum_valid``
outputs agree in every cycle.

The ungated registers (``gate_en``, ``wake_held``, reset capture, clear
counter, the clock side of the ring request synchronizer and the core-side
ring registers) hang on their own branch, balanced to the common arrival.

Spine pipeline registers are gated by their stage valid bits. These gates are
open during reset.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and low active at the pin. It is synchronized once in
the spine and sent, pipelined, to every node, so that all registers of the
core domain leave reset on the same edge. Registers use synchronous resets.
A core reset alone:

* clears every pipeline valid bit, so no result leaves for columns in flight,
  and holds ``stream_ready``, ``load_ready`` and ``load_busy`` low;
* clears all metadata (256 cycles after the reset ends), so every fold reads as
  never loaded; the value SRAMs keep their words, which no later fold uses
  without a new load;
* drops the load record in progress; the loader then waits for a header;
* clears the core-side ring registers; ring traffic goes on, and a core-side
  write during the reset is dropped and flagged in STATUS.

``stream_ready`` and ``load_ready`` rise together when all four tiles have
finished their clear.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is asynchronous and low active at the pin, synchronized once in
the spine on ``ring_clk`` and pipelined so that every ring node leaves reset on
the same ``ring_clk`` edge. A ring reset alone drops the frames on the ring,
clears STATUS and leaves the core domain, its traffic and its core-side ring
registers as they are. A core-side write whose crossing is in progress when
the ring reset arrives may or may not take effect.

Register ring
-------------

The ring is a 9-bit path (``valid`` and ``data[7:0]``) on ``ring_clk``. It
enters at the spine's south end, passes the quad node, SW, SE, NE and NW, one
register stage a node, and leaves at the north end through an exit register.
A frame is two beats with ``valid`` high on consecutive cycles: a header and a
data beat. A node takes a valid beat as a header when it is not inside a
frame. A header followed by a beat with ``valid`` low is abandoned.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 7:5
     - node (0 quad, 1 SW, 2 SE, 3 NW, 4 NE; 5 to 7 address no node)
   * - 4
     - 1 write, 0 read
   * - 3:0
     - register

Every node forwards every beat. The addressed node takes a write's data, or
replaces a read's data beat with the register's value (zero for an unmapped
register). The frame leaves ``ring_out`` six ``ring_clk`` cycles after it
enters.

.. list-table:: Registers of every node
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Contents
   * - 0x0
     - ID
     - ring
     - read only, ``0xA0`` plus the node number
   * - 0x1
     - CONTROL
     - core
     - bit 0 holds the node's clock gates open (tile: the root gate; quad: the
       spine's valid gates); bits 7:1 are stored
   * - 0x2
     - SCRATCH
     - core
     - stored, no function
   * - 0x3
     - STATUS
     - ring
     - bit 0 a write was dropped because the crossing was busy, bit 1 a write
       was dropped because the core was in reset (both sticky, cleared by a
       read of STATUS), bit 2 crossing busy, bit 3 core in reset

A write to a core-side register crosses to ``clk`` through a handshake with
the data held stable, and is acknowledged back. The ring side keeps a copy of
each core-side register, renewed from the core side on each acknowledge and
cleared while the core is in reset, and a read returns that copy. A write to
a core-side register while the node's crossing is busy, or while the core is
in reset, is dropped and flagged in STATUS. Writes to core-side registers of
one node that are at least eight ``ring_clk`` cycles apart are all taken.
Writes to the ID and STATUS registers are ignored.

Scan
----

Full scan with ``SDFHx*`` flops, one clock to a chain and at most 1,000 flops
a chain. Clock gates take ``scan_en`` as their test enable. Reset
synchronizers and the ring and core synchronizers stay out of the chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - ``dpe_tile``
     - ``scan_in[7:0]``, ``scan_out[7:0]``: chains 0 to 6 on ``clk``, chain 7
       on ``ring_clk``
   * - ``dpe_quad``
     - ``scan_in[39:0]``, ``scan_out[39:0]``: bits 7:0 the spine's (7 on
       ``ring_clk``), then eight for each tile, SW in 15:8, SE in 23:16, NW
       in 31:24, NE in 39:32

Ports
-----

Quad
~~~~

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

Tile
~~~~

All tile pins sit on the spine-facing edge (east in the tile's own frame).
Inputs are registered at the pins and outputs leave from registers at the
pins, except the clocks, ``scan_en`` and the static ``tile_id``.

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
