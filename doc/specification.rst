Tupiza-DPE specification
========================

Tupiza-DPE is a quad of four sparse dot-product tiles around a vertical spine,
in ASAP7 at 1,200 MHz (833 ps). A stationary matrix is pruned and packed into
folds. A fold is 16 nonzero weights on 16 lanes, with each lane's source row
and the output columns that the lanes feed. Each tile holds up to 256 folds in
SRAM. Every cycle one streaming column of 16 elements enters at the south edge
and is broadcast to all four tiles, and each tile applies one fold to it. Each
tile returns up to four segment sums a cycle. The spine normalizes them to
FP32, rounding to nearest even or toward zero, and merges them onto a 640-bit
result port at the north edge. That is 64 nonzero MACs a cycle for the quad.

The clock is the LPDDR5X-9600 controller clock (data rate over eight), so
weight loads cross no clock domain. The register ring runs on its own 100 MHz
clock.

The ports and registers of ``dpe_quad`` and ``dpe_tile``, with their cycle
rules and the outcome wherever two requests meet, are in the interface
specification. This document holds the formats, the design and its floorplan
and clocking.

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
     - ``clk`` (core, 833 ps), ``ring_clk`` (10 ns, asynchronous to ``clk``)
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

Because a BF16 significand with its hidden bit and an INT8 magnitude are both
8 bits, one unsigned 8x8 array serves both formats. This is the arrangement of
the fused INT8/BF16 multiplier array in *Sparse and Irregular Matrix
Multiplication Accelerator Design* (稀疏與非規則矩陣乘法加速器設計), section 3.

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
fold of its own. A similar trade, an exponent part shared by a group of words
with the significands cut to a fixed length, is studied in *A Study on
Speeding Up SpMV Processing with a Data Precision Conversion Mechanism at
Memory Access* (メモリアクセス時データ精度変換機構によるSpMV処理の高速化の検討),
section 3.2.1. Here the group is the fold, and the cut falls where the
alignment shift drops bits.

FP32 normalization (spine)
--------------------------

For each slot with a sum, the spine forms a 32-bit value. BF16 sums are
rounded in one of two modes, selected by CONTROL bit 1 of the quad node
(register ring): 0 rounds to nearest with ties to even, and 1 rounds toward
zero. Every core reset clears the bit, so the design starts in round to
nearest even. Which columns a write of the bit reaches is stated in the
interface specification (rounding mode against columns).

* INT8: the 28-bit sum sign-extended to 32 bits.
* BF16 special: ``0x7F800000`` (plus infinity), ``0xFF800000`` (minus
  infinity), ``0x7FC00000`` (NaN).
* BF16 zero sum: ``0x00000000``.
* Otherwise, with ``M = |S|`` and ``p`` the position of its leading one, the
  biased exponent is ``b = p + Emax - 148``. Sixteen terms below ``2**23``
  keep ``M`` below ``2**27``, so ``p`` lies from 0 to 26. The significand is
  ``M`` rounded to 24 significant bits in the selected mode, as below. When
  ``b <= 0`` the result is a zero with the sum's sign (flushed). When
  ``b >= 255`` it is an overflow, given below for each mode. Otherwise it is
  ``{sign, b[7:0], fraction[22:0]}``.

Round to nearest even (CONTROL bit 1 at 0)
  A carry out of the rounding raises ``b`` by one. The range tests use ``b``
  after that carry, so a sum that rounds up to the smallest normal number
  gives ``0x00800000`` (with its sign). An overflow gives an infinity with
  the sum's sign.

Round toward zero (CONTROL bit 1 at 1)
  ``M`` keeps its 24 significant bits (bit ``p`` down) and drops the bits
  below them, with no increment, so no rounding carry raises ``b``. A sum that
  would round up to the smallest normal number under nearest even flushes
  here. An overflow gives the largest finite number with the sum's sign
  (``0x7F7FFFFF``, ``0xFF7FFFFF``). The flush rule, the special codes, zero
  sums and INT8 slots are the same in both modes.

The exponent ``b`` comes from the exact leading one in both modes. Note that
the first normalize stage finds it with a correction for a negative power of
two (pipeline, normalization stages), which lifts the exponent by one. That
lift is no rounding carry and stays in round toward zero. For example one
lane of ``0xBF80`` by ``0x3F80`` gives ``0xBF800000``, and ``0xA000`` by
``0x2000`` gives ``0x80800000``, in both modes.

A sum with ``M`` below ``2**24`` needs no rounding, so it reads the same in
both modes unless it overflows. INT8 slots and segments of one or two lanes
are always such sums. A one-lane segment of ``0x7F00`` by ``0x4000`` gives
``0x7F800000`` under nearest even and ``0x7F7FFFFF`` under round toward
zero.

Result format
-------------

``result_data`` holds 16 slots of 40 bits. Slot ``4t + k`` carries tile
``t``'s segment ``k``: the column index in bits 39:32 and the FP32 or INT8
value in bits 31:0. ``result_mask`` bit ``4t + k`` is set when that segment
exists in the fold that the column met in tile ``t``. A slot whose mask bit is
clear reads zero, and with ``result_valid`` low every result output reads
zero.

Weight loading
--------------

Load records
~~~~~~~~~~~~

Weights arrive on the 64-bit load port as records. A record is a header beat,
marked by ``load_first``, then column beats and value beats, with
``load_last`` on its final beat. A record whose header has ``load_last`` set
consists of the header alone. The nonzeros of each column are located by a
row bitmap, the format that *Sparse and Irregular Matrix Multiplication
Accelerator Design* (稀疏與非規則矩陣乘法加速器設計), section 2, recommends
for sparse operands because it can be decoded without restoring the matrix.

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
(folds it has already closed are still written). A beat with ``load_first``
low that arrives outside a record (after a core reset and before the first
header, or after a record's ``load_last``) is taken at the port and dropped in
the south bar. It wakes no tile and does not raise ``load_busy``.

Beats reach a tile one edge apart behind a registered ``ld_ready``, so the
loader has an input queue of eight beats, a head register that the decoder
reads and seven entries behind it. ``ld_ready`` stays high while the head
register and the queue together hold at most one beat. When it falls, the
queue still has room for the five beats that may be on their way, the one in
the tile's input register included (interface specification, cycle rules
between spine and tile).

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

A record may end before the value beats of its last column are all sent
(``load_last`` on that column's beat or on an earlier value beat). A column
beat that starts a fifth segment or meets a full fold still closes that fold
first. The nonzeros that did arrive fill their lanes but end no segment, so
they give no sum, and the rules above for the record's end apply to the open
fold as it stands. Rule 2 counts the nonzeros of the column's bitmap, so it
also applies to a cut column: when the record ends on the value beat that
fills lane 15 while the bitmap holds more nonzeros, lane 15 ends a segment
with the column's index, which gives a sum of the lanes that arrived, and the
fold is closed. Nonzeros of that beat beyond lane 15 fill the next fold with
no segment, and that fold is written at the record's end.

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
register and the tile pulses ``ld_pending`` for one cycle. The spine grants
each pulse the very next slot as a write bubble. The pulse lowers
``stream_ready`` for one cycle and enters a 4-bit grant register in the south
bar (one bit a tile), which marks the empty slot with ``col_bubble`` for
every tile whose bit is set. Pulses of several tiles in one cycle share one
bubble. A tile cannot stage a second fold before the first is written, so it
never has more than one request outstanding and the grant register needs no
count. The tile writes the staged fold to all five SRAMs
only when a marked slot reaches its read stage, never in an ordinary gap of
the stream. The tile's loader stalls while its staging register is full.

A tile holds one staged fold at a time, so the bubbles that serve one tile
write its folds in the order in which they were closed. What a column reads
while a fold is rewritten, what a bubble costs the stream and what
``load_busy`` tells the sender are given in the interface specification
(column read against fold write).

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
     - leading-one position and shift, rounding mode taken
   * - 13
     - normalize 2
     - spine
     - round or saturate, exponent, pack
   * - 14
     - result register
     - spine, north bar
     - drive ``result_*``

The plan held 13 edges with the multiply in one stage. The multiply takes two
stages (about 820 ps at SS in one), which leaves two of the 16 allowed edges
spare.

From pins to pins the path holds 15 registers: two in the spine's south half
(operand buffer, broadcast), nine in the tile (T1 to T9) and four in the
spine's north half (capture, two normalize stages, result register). Counted
as edges after the one that accepts a column, that is 14.

The places in the table are the stages' names. The flow gives the spine's
registers no region, and the placer puts them where their wires are shortest.
In release 2.0's routed quad (run release-2.0, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone of commit 0e3277d) the operand
buffer, the load capture and the centre stage (broadcast and load steer
registers) stand together in the south bar and the lowest 30 um of the
spine, all but 6 of their 697 flops. The sum capture, the normalizer and the
result register are spread over the spine's north half, the channel and the
north bar (from about y = 90 um to the north edge), with 400 of the 657
result flops in the north bar. The quads of release 1.0 (run release-1, from
commit 0609103) and release 1.2 (run release-1.2, the same command in a
clean clone of commit 75a0ef9) were placed the same way, with 402 and 395
result flops in the north bar. The longest wires are therefore the column
bus from the south end of the spine to the north tiles' column pins (about
220 um north and up to 35 um across) and the result bits that cross the
north bar to their pins. None of these stages holds more than a little logic
besides its wire.

Normalization stages
~~~~~~~~~~~~~~~~~~~~

The first stage (edge n + 12 for a column accepted at edge n) counts the
leading zeros of each BF16 sum and shifts the magnitude up, so that its
leading one stands in the top bit of the 28-bit field. The count is taken on
the one's complement of a negative sum, beside the negation, so for a
negative power of two it is one too high. The stage registers that case as
``first_carried``, and the second stage raises the exponent by one for it.

The rounding mode is taken in the first stage and travels with the column.
At edge n + 12 each tile's ``first_truncate[t]`` register takes CONTROL bit 1
of the quad node ANDed with that tile's ``sum_format[t]``. For a BF16 tile in
round toward zero the stage also registers the guard bit of each slot
(``first_field[s][3]``, the first bit below the 24 kept bits) as 0, so the
second stage never takes the nearest-even increment. A column therefore
reads the mode that CONTROL bit 1 holds after edge n + 11, and all 16 slots
of a column use one mode.

At edge n + 13 the second stage rounds, forms the exponent and packs the
value. Where ``first_truncate[t]`` is set and the slot holds a finite,
nonzero sum whose exponent reaches 255 without a rounding carry
(``first_carried`` still counts), it turns the infinity into
``{sign, 0xFE, 0x7FFFFF}``.

We take the mode at the first stage because the second stage's rounding
paths had only 41 to 120 ps of slack at SS in release 1.0, and the mode bit
comes from the quad node at the south end of the spine, about 250 um away.
The path from CONTROL bit 1 to the four ``first_truncate[t]`` registers and
the 16 guard-bit inputs is an ordinary single-cycle path with no exception,
because a CONTROL write can land while columns stream. The
``first_truncate[t]`` registers are clocked by the first stage's gated clock,
as ``first_format[t]`` is.

Clocks, gating and resets
-------------------------

Clock tree
~~~~~~~~~~

``clk`` enters at the south pin in the middle of the spine. Our own script
places the trunk, which is a root buffer beside the pin, a buffer at the
spine's centre and one buffer level with each pair of tile clock pins, all
``BUFx24`` (SLVT). The trunk runs north up the spine on M7 with double width
and spacing, and it feeds the four tile clock pins (the middle of each tile's
spine-facing edge) and nothing else. The spine's registers hang on a tree of
their own, which the tree builder makes below a second root buffer beside the
pin. The tree builder also buffers the ``clk`` net ahead of both roots. In
release 2.0's build one buffer drives both, and five more stand before the
spine's root. A balance step then puts ``BUFx4`` delay buffers in front of the
root of the earlier side until the latest register of the spine and the latest
of the tiles are within 8 ps at SS. It takes the tiles' latest register as the
arrival at the tile's clock pin plus the latest clock tree path in the tile's
timing view. A buffer that leaves a larger gap than before is taken out again,
and the step stops there. The step runs after the tree and again on the
extracted wires in the ECO stage. In release 2.0's build (run release-2.0,
the clock and ECO stage logs of the quad) it put one buffer in front of the
spine's root after the tree, where the tiles' latest register came 29.3 ps
after the spine's, and one more on the extracted wires, where the gap was
25.7 ps. That left the tiles' latest register 3.7 ps after the spine's at SS,
within the aim, and 12.3 ps after it at FF. In release 2.1's build (run
record-2.1, the same logs) it added no buffer after the tree, where the
tiles' latest register came 10.9 ps after the spine's, and two on the
extracted wires, where the gap was 34.9 ps. That left the spine's latest
register 9.9 ps after the tiles' at SS and 2.4 ps at FF. Release 1.2's build
ended with the spine's latest register 9.9 ps after the tiles' at SS (run
release-1.2), because a buffer in front of the trunk's root would have left a
larger gap. In release 1.0's build the step added one buffer in all and left
4.1 ps at SS.

Inside the tile the root gate stands beside the clock pin in the middle of
the east edge, and the tree builder makes the tree below it on M5 wire
values with SLVT buffers. The SRAM clock pins are taken off the gated clock
before the tree is built, and each SRAM then gets a buffer of its own
(``BUFx12f``) beside its column. The buffer taps the tree net whose arrival,
with about 0.25 ps a micron for the wire out to the buffer, lands the clock
pin nearest 25 ps ahead of the registers' mean arrival. A net with more than
a quarter of the tile's registers behind it is never a tap. With all five
SRAMs on one leaf net the pins arrived at 271 to 477 ps against 215 ps for
the registers, and hold repair added 2,894 buffers (run cts-1 in the run
table).

The quarter rule came from release 2.0's skew of 82.0 ps. There the fourth
value SRAM's buffer hung on the tree's top net, where one ``BUFx16f``
(``clkbuf_2_0``) drove six branch buffers and a leaf buffer. The wire of
about 100 um out to the macros was a spur on a tree already balanced, and
the router then reached the two northern branches, which clock the
multiplier lanes and the adder tree, over about 104 um instead of 32 um.
They arrived 23 ps later than the tree builder had planned (134.7 against
111.9 ps), and the spread of the branch means grew from 13 ps after the tree
to 46 ps on the routed tile. The same net made SRAM 3 the earliest sink of
all, 50 ps ahead of the registers' late mean where the plan asks for 25 ps.
The 82.0 ps are the latest multiplier register less SRAM 3. The multiplier
registers are also the deepest sinks. 1,056 of them stand behind inserted
gates (4,873 of the 5,368 registers behind the root gate do), with four or
five buffer levels and a gate, and the latest of them,
``g_lane[13].u_multiplier.low5[2]``, stands 96.6 um from the root gate. The
trunk and the balance step added nothing, since the four tiles agreed within
1 ps and the spine's sinks lay inside the tiles' window. On release 2.0's
netlist the rule alone brought the flat skew to 47.6 ps and the latest sink
from 393.8 to 376.8 ps, and 35.3 ps of skew with the spares in (run
skew-a). One SRAM to a tap net was tried and not taken, and so was a tree
with its buffers at most 40 um apart, which cost 9.4 ps of flat hold slack
at FF and gave the quad 3,202 hold buffers.

The spare registers (spare cells, below) are sinks of the same trees, 24 in
each tile on the root gate's output net, so that they stop with the tile
when it is idle, and 24 in the spine on ``clk`` ahead of its tree, which our
clock script hangs on the spine's own ungated tree. They are connected before
the tree is built, so the tree builder balances them with the registers, and
every figure of release 2.1 below holds them. In the tile's final clock
report the root gate drives 5,392 sinks, its 5,368 registers and the 24
spares. A metal fix adds its new registers to these nets, so we keep the
skew well inside the limit.

Arrivals at SS follow, planned and as built in release 2.0's build (run
release-2.0) and release 2.1's (run record-2.1). The built figures of each
level are the flow's clock reports on its routed layout (earliest, mean and
latest, with the 5% derates). The flat figures come from the insertion
report of the run's hand-off, which times both routed netlists with each
level's parasitics.

.. list-table::
   :header-rows: 1

   * - Point
     - Plan
     - Release 2.0
     - Release 2.1
   * - Tile clock pin (the root gate's clock pin), from the quad pin
     - about 150 ps
     - 117.3, 126.2, 135.0 ps
     - 117.7, 126.6, 135.6 ps
   * - Tile registers behind the root gate, from the tile pin
     - about 200 ps
     - 168.1, 212.3, 263.1 ps
     - 165.8, 194.1, 229.4 ps
   * - Ungated tile registers, on their own branch, from the tile pin
     - balanced to the registers
     - 177.6, 196.0, 212.3 ps
     - 179.8, 197.3, 213.3 ps
   * - SRAM clock pins, from the tile pin
     - about 25 ps ahead of the registers
     - 154.7, 189.2, 222.2 ps (23.1 ps ahead at the mean)
     - 157.9, 174.0, 190.8 ps (20.1 ps ahead at the mean)
   * - Spine registers, from the quad pin
     - balanced to the tile registers, about 350 ps
     - 311.8 to 377.8 ps, means 340.2 to 348.8 ps by clock gate
     - 289.2 to 359.9 ps, means 317.3 to 326.4 ps by clock gate
   * - Every ``clk`` sink of the quad, flat, early arrivals
     - within 100 ps, each under 590 ps
     - 269.1 to 336.6 ps, skew 67.5 ps
     - 272.5 to 312.6 ps, skew 40.0 ps
   * - Every ``clk`` sink of the quad, flat, late arrivals
     - within 100 ps, each under 590 ps
     - 311.7 to 393.8 ps, skew 82.0 ps
     - 315.1 to 360.6 ps, skew 45.5 ps
   * - SRAM clock pins, flat, late arrivals
     - about 25 ps ahead of the registers
     - 311.7 to 352.8 ps
     - 315.1 to 321.9 ps

The latest sink arrives 229.4 ps inside the 590 ps limit (196.2 ps in
release 2.0). Only the root gate's clock pin sits ahead of the window that
holds every sink, because the gate must see the edge before it passes it on.
The kit gives the SRAMs a typical timing view only, so every SRAM figure is
an estimate.

All sinks of the quad, flops and SRAM clock pins of every tile and of the
spine, must lie within 100 ps of each other. The plan shared that window as
follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Plan
     - Release 2.0, SS
     - Release 2.1, SS
   * - Registers within one tile's tree
     - 25 ps
     - 95.0 ps, earliest to latest with the derates (59.3 ps in release 1.2)
     - 63.6 ps, earliest to latest with the derates
   * - Between the four tiles (trunk taps, mirrored copies)
     - 15 ps
     - 17.7 ps between the tiles' clock pins
     - 17.9 ps between the tiles' clock pins
   * - Spine registers against tile registers
     - 20 ps
     - latest registers 3.7 ps apart after the balance
     - latest registers 9.9 ps apart after the balance, within 1 ps flat
   * - SRAM clock pins ahead of their tile's registers
     - 25 ps
     - 23.1 ps at the mean
     - 20.1 ps at the mean
   * - Margin for corners and derates
     - 15 ps
     - taken up by the derates above
     - taken up by the derates above

The tile's tree still takes more than its share, and its latest register is
still a multiplier flop (``g_lane[5].u_multiplier.p_mag[4]`` at 229.4 ps in
the tile's final clock report), but the SRAMs no longer sit far ahead of the
window. The quad's insertion report gives a skew of 45.5 ps on late
arrivals, which the flat timing check holds to the 100 ps limit, and
40.0 ps on early ones (82.0 and 67.5 ps in release 2.0, 46.9 and 41.8 ps in
release 1.2, run release-1.2). From the earliest early arrival to the latest
late one the spread is 88.1 ps (124.7 ps in release 2.0, 89.2 ps in release
1.2), but that figure also holds the 5% derates between the two bounds,
about 35 ps at these latencies, which the timing already charges to every
path, so we hold skew to the limit at one bound at a time. Release 1.0's
quad had 46.7, 33.1 and 88.9 ps (run release-1).

The SRAM offset is set for hold, because each ``fakeram`` input needs 50 ps of
hold at every corner. Clocking the SRAM 25 ps early gives the T1 registers
that drive it that much of the 50 ps, and gives the read path from T2 to T3 25
ps more than a period. At each level sign-off also holds the registers on
port paths close to their own mean arrival (for ASAP7, 5% of the period or
30 ps), which is another reason the ungated registers are balanced to the
rest.

The root gate's enable is launched by ``gate_en`` on the ungated branch and
must reach the gate before its next edge. The path is timed from the early
clock at the gate, so we keep ``gate_en`` beside the gate (about 5 um away
in the routed tile). In release 2.1's tile (run record-2.1, the tile's
final clock report) the gate's clock pin sees the edge 19.8 ps after the
tile's clock pin and ``gate_en`` is launched up to 204.9 ps after it (19.7
and 201.7 ps in release 2.0), which leaves the enable's single OR and its
wire the rest of the period less 28 ps of uncertainty. The path is not among
the five worst ``clk`` endpoints of that routed tile, the fifth of which has
47.0 ps of slack (39.0 ps in release 2.0). In release 1.2 the gate's test
enable, timed from ``scan_en``, was the fourth of them, with 37.0 ps (run
release-1.2). Since release 2.0 the functional mode no longer times that
path, and since release 2.1 the shift mode bounds it from the ``scan_en`` pin
(scan, below). Flat over both levels (the hand-off's flat timing report at
SS) the root gates' enables keep +442.9 ps in release 2.1 (run record-2.1)
and kept +452.6 ps in release 2.0 (run release-2.0).

``ring_clk`` enters at the south edge beside ``clk`` and the tree builder
gives it a small tree of its own at both levels. Each tile's ``ring_clk`` pin
stands with the ring pins near the north end of its pin edge. The 590 ps
limit does not apply to it. Its paths have 10 ns, and the hops between ring
nodes (36 um across the spine to about 135 um from SE to NE) hold with few
buffers. In release 2.0's build (run release-2.0, the flow's clock
reports) at SS the tile's ``ring_clk`` registers arrive 27.3 to 35.2 ps after
its pin, the tiles' ``ring_clk`` pins 94.0 to 205.6 ps after the quad's, and
the spine's ring registers 207.3 to 241.2 ps after it. In release 2.1 (run
record-2.1) they arrive 38.8 to 47.3 ps, 90.5 to 197.1 ps and 208.8 to
241.5 ps after the same pins. In release 1.2 (run
release-1.2) the tiles' pins arrived at 123.8 to 146.8 ps and the spine's
ring registers at 162.1 to 188.1 ps.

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
beat of a record (the tile that the record names, and all four tiles for a
header, since every tile sees every header). A beat outside a record wakes no
tile. The gate then passes the edge on which
T1 captures, and ``wake_held`` keeps it open until ``busy`` covers the work.
All four tiles therefore see every edge from T1 on, and their ``sum_valid``
outputs agree in every cycle.

The ungated registers (``gate_en``, ``wake_held``, reset capture, clear
counter, the clock side of the ring request synchronizer and the core-side
ring registers) hang on their own branch, balanced to the common arrival.

Spine gates
~~~~~~~~~~~

Spine pipeline registers are gated by their stage valid bits. These gates are
open during reset. Bit 0 of the quad node's CONTROL register holds them open.
Every gate is an ICG cell whose test enable is ``scan_en``, so in ``shift``
mode every gate passes the clock.

The load steer's capture gate (``u_load_steer.u_capture_gate``) is the
exception. It opens on ``load_ready | hold | rst_south``, where ``load_ready``
is the port's own register, so the capture register takes the word on the load
pins in every cycle in which the port is ready, idle cycles included. Only
``capture_valid``, an ungated register, marks a beat of a record, so a word
taken outside one is never steered.

The stream buffer's operand gate (``u_stream_buffer.u_data_gate``) is the one
gate of the spine still opened from a pin. Its enable is ``accept``, which is
``stream_valid`` with the registered ``stream_ready``, and the path has the
period less the stream port's 375 ps budget. Flat over both levels at 833 ps
it keeps +133.1 ps at SS in release 2.1 (run record-2.1, the hand-off's flat
timing report) and kept +124.2 ps in release 2.0 (run release-2.0).

Up to release 1.2 the gate opened on ``record_beat``, which is decoded from
``load_valid``, ``load_first`` and the framing register with no register
between the pins and the gate. That path had the period less the port's
515 ps budget, counted against the gate's early clock. In release 1.2 the
path from ``load_first`` was the quad's worst setup path, with +14.5 ps at
SS flat (release-1.2, the hand-off's flat timing report) and +13.2 ps in the
quad's own sign-off (release-1.2), about -90 ps at 833 ps. Synthesized at
833 ps with the enable still on the pins (run gate-a), the path took SLVT
cells and no hold buffer and kept +16.2 ps after the clock tree, but only
because hold repair had left it alone, which it had not done in release 1.2.
With the enable on ``load_ready`` (run grade-b) the quad's worst setup paths
are the load port's paths into the south bar's registers, the worst of them
``load_last`` into ``u_load_steer.in_record`` with +7.3 ps at SS in
sign-off.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and low active at the pin. It is synchronized once in
the spine by two registers and sent to a capture register at each node, one
in each tile and three in the spine (for its south bar, centre and north bar
stages). All of them take the synchronizer's output on the same edge, so all
registers of the core domain leave reset together. Registers use synchronous
resets.

We count as edge 1 the first ``clk`` edge at which the synchronizer samples
``rst_n`` high. The capture registers release the reset at edge 3, and the
core's registers work normally from edge 4. The metadata clear ends at edge
259, each tile raises ``col_ready`` at edge 260, the spine takes the four
``col_ready`` at edge 261, and ``stream_ready`` and ``load_ready`` are high
from edge 262. The first column or load beat is accepted at edge 263.

The synchronizer has no asynchronous path, so ``rst_n`` must be low for at
least two ``clk`` cycles with the clock running, which lets the synchronizer
sample it low at two edges. The second edge is needed because ``gate_en`` is
a register. A tile's root gate opens one edge after the tile's capture
register takes the reset, so the gated registers of an idle tile, and of
every tile at power-up, see the reset only from its second edge on. The
spine's gates take the reset into their enables directly.

``stream_ready`` and ``load_ready`` are driven from the synchronizer's output,
one edge ahead of the capture registers, so they fall one edge before the
first edge at which the nodes are in reset and no transfer is taken into a
reset.

A core reset alone:

* clears every pipeline valid bit, so no result leaves for columns in flight,
  and holds ``stream_ready``, ``load_ready`` and ``load_busy`` low;
* clears all metadata (256 cycles after the reset ends), so every fold reads as
  never loaded; the value SRAMs keep their words, which no later fold uses
  without a new load;
* drops the load record in progress; the loader then waits for a header;
* clears the core-side ring registers (CONTROL and SCRATCH of every node) and
  the ring-side copies of them, so BF16 sums are rounded to nearest even
  again. Ring traffic goes on, and a core-side write that reaches its node
  while the node's ring side sees the core in reset or clearing is dropped
  and flagged in STATUS. The STATUS drop bits keep their values.

The ring side sees a core reset through a two-register synchronizer on
``ring_clk``. A core-side write that a node accepts in the two to three ring
cycles before its ring side sees the reset is withdrawn without a STATUS
flag. This is a known behaviour of the design. The register reads zero after
the reset in either case, but the writer is not told that the write was
lost.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is asynchronous and low active at the pin. It is synchronized
once in the spine on ``ring_clk`` by two registers and sent to a capture
register at each ring node and at the exit register, so that every ring node
leaves reset on the same ``ring_clk`` edge. We count as edge 1 the first
``ring_clk`` edge at which the synchronizer samples ``ring_rst_n`` high. The
capture registers release the reset at edge 3, and the first beat taken at
``ring_in`` is the one sampled at edge 4. Beats sampled at edges 1 to 3 are
lost. ``ring_rst_n`` must be low for at least two ``ring_clk`` cycles with
the clock running.

A ring reset alone drops the frames on the ring, clears the STATUS drop bits
and leaves the core domain, its traffic and its core-side ring registers as
they are. The ring-side copies of the core-side registers are not cleared by
it, so a read after a ring reset returns the core side's value. A core-side
write whose crossing is in progress when the ring reset arrives may or may not
take effect. The copy follows the core side's acknowledge, so it agrees with
the register once the crossing is idle again.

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
register). The node numbers follow the tile numbers, not the order of the
ring.

Each node has ring-side registers (ID, STATUS) and core-side registers
(CONTROL, SCRATCH). CONTROL bit 0 holds the node's clock gates open. In the
quad node (node 0) CONTROL bit 1 selects round toward zero for BF16 sums (FP32
normalization), and bits 7:2 are stored with no function. In the tiles bits
7:1 are stored with no function. A write to a core-side register crosses to
``clk`` through a handshake with the data held stable, and is acknowledged
back. The ring side keeps a copy of each core-side register, and a read
returns that copy. While the synchronized acknowledge is seen, the copy of the
register written is renewed from the write value that the ring side holds,
and it is cleared while the synchronized core reset is seen. No ring-side
register samples a core-side one, since a core reset can change those at any
``clk`` edge, also while the acknowledge is still seen. The register map,
the frame timing at the ports and the rules for writes that meet a busy
crossing or a reset are in the interface specification.

STATUS drop bits
~~~~~~~~~~~~~~~~

STATUS bits 0 and 1 record a write to CONTROL or SCRATCH that the node
dropped, bit 0 because the crossing was busy and bit 1 because the core was
in reset or clearing. In release 2.2 they are write-one-to-clear. Release
2.1 cleared them at every read of STATUS, so the poll of bit 2 that software
makes before each core-side write, or a debugger's read, erased a drop
before the handler saw it.

Both bits stand in the ring-side part of ``tile_ring_node``, which every
node uses (node 0 inside ``quad_ring_node``, nodes 1 to 4 in the tiles). At
a ``ring_clk`` edge outside a ring reset, a bit is cleared when the data
beat of a write to STATUS of its node is taken at that edge with the bit's
data bit at 1, and set when the data beat of a dropped write is taken
there. Otherwise it keeps its value. So:

* a read of STATUS changes neither bit;
* a write to STATUS clears bit 0 when data bit 0 is 1 and bit 1 when data
  bit 1 is 1, and data bits 7:2 have no effect;
* a write to STATUS is taken at its data beat with no crossing, so it is
  never busy or dropped, sets no drop bit and is taken while the core is in
  reset;
* a ring reset clears both bits, and a core reset leaves them.

A bit is set only at the data beat of a dropped write and cleared only at
the data beat of a write to STATUS of the same node. Beats reach a node one
a cycle, so a set and a clear never meet at one node in one cycle.

Software reads STATUS, writes the value that it read back at once, and only
then handles what it showed, for example by retrying the dropped write. A
bit that reads 1 stands for every drop of its kind up to the write-back, so
the handler checks every core-side write to that node sent before the
write-back, by reading it back, and not only one. A write-one-to-clear bit
cannot tell a drop that repeats before the write-back from the first one. A
drop after the write-back sets its bit again and shows at the next read,
also when the bit was already set at the first read. A drop between the
read and the write-back on a bit that read 0 survives, because that bit's
data bit is 0. A write-back after the retry can also clear the flag of the
retry. Consider a CONTROL write to node 0 that is dropped in a core reset.
Software reads 0x02 and retries, the retry is dropped in a second core reset
while bit 1 is still set, and only then does software write 0x02 back. The
write-back clears the flag of the lost retry, and the next read shows 0x00
(design review, W2).

Scan
----

Full scan with ``SDFHx*`` flops, one clock to a chain and at most 1,000 flops
a chain. Clock gates take ``scan_en`` as their test enable. Only the two
reset synchronizers stay out of the chains. The ring and core synchronizers
of every ring node are scanned, and the spare registers (spare cells, below)
join no chain. In ``shift`` mode both clocks run at 10 ns.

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

No chain crosses a level. Each quad chain is one spine chain or one tile chain
wired straight from the south pins to the north pins, so no lockup latch is
needed. Chains are stitched in placement order after the first global
placement, with one exception. Each two-flop synchronizer (``first``, then
``q``) goes into its chain as a pair, the first stage directly ahead of the
second, so that in the shift mode the first stage still feeds only the
second (design review, S1). In each ring node the request synchronizer is on
``clk`` and the acknowledge and reset synchronizers are on ``ring_clk``.

The stitched chains hold, by the flow's scan chain and scan swap reports of
each level (release 2.0 from run release-2.0, release 2.1 from run
record-2.1):

.. list-table::
   :header-rows: 1

   * - Level, release
     - ``clk`` chains
     - ``ring_clk`` chain
     - Left out of the chains
   * - ``dpe_tile``, 2.0
     - 7 of 771 flops
     - 45 flops
     - 6 flops of the ring node's three synchronizers
   * - ``dpe_tile``, 2.1
     - 6 of 771 and one of 773 flops, 5,399 in all
     - 49 flops
     - none
   * - ``dpe_quad`` (spine), 2.0
     - 7 of 500 or 501 flops, 3,502 in all
     - 55 flops
     - 10 flops of the two reset synchronizers and the quad node's three
       synchronizers
   * - ``dpe_quad`` (spine), 2.1
     - 3 of 500 and 4 of 501 flops, 3,504 in all
     - 59 flops
     - 4 flops of the two reset synchronizers (``u_reset.u_core_sync``,
       ``u_reset.u_ring_sync``)

That is 5,448 scan flops in a tile and 3,563 in the spine, 25,355 in the
quad's 40 chains of 49 to 773 flops (25,325 of 45 to 771 in release 2.0),
and 166 clock gates in a tile and 8 in the spine, each with its test enable
on ``scan_en``. The 24 spare registers of each level are left out by their
name prefix. The spine's ``clk`` chains held four flops more in release 1.2
than in release 1.0 (3,498), the four ``first_truncate[t]`` registers of the
rounding mode, which are stitched in placement order like every other flop.

The project's scan chain check traces the chains through the routed netlists
of both levels. It fails on a scan flop outside them other than a spare, on
a spare inside one, and on a chain that leaves a synchronizer's first stage
for any register but its second.

``scan_en`` timing
~~~~~~~~~~~~~~~~~~

``scan_en`` is static in operation. The functional mode's constraints hold it
at 0 by case analysis, and the project's flat timing check fails unless the
case analysis reaches the scan enables and the gates' test enables of every
region. The tester changes ``scan_en`` only while the shift clocks are
stopped. The integration notes state that rule (scan), and the scan shift
simulation asserts it.

The shift mode times the tree as the quad's resets are timed. The pin has an
input delay of 0 on ``clk``, and a ``set_max_delay`` with
``-ignore_clock_latency`` bounds every path from it to a scan enable or a
clock gate's test enable on either clock. Hold is not checked from it. Each
level is signed off alone, so the bound of one core cycle is split at the
tile's ``scan_en`` pin, with one share for all four placements, which the
timing budgets derive (scan enable):

.. list-table::
   :header-rows: 1

   * - Level
     - Bound from the pin
   * - ``dpe_quad``
     - 833 ps to the spine's flops and gates, 373 ps to each tile's
       ``scan_en`` pin
   * - ``dpe_tile``
     - 460 ps to the tile's flops and gates
   * - Both levels flat
     - 833 ps to every flop and gate, reported by the flat timing script at SS

With the case analysis gone the shift mode also times the functional paths
at 10 ns, and its scan muxes are live. The crossing check takes ``scan_en``
as a static input in that mode, with the tester's rule as the reason.

The layout flow's variant of the functional constraints (``FLOW_SCAN_FREE``)
leaves ``scan_en`` free of the case analysis, so that hold is still repaired
on the chains' shift paths. In place of release 2.0's setup false path it
carries the same bounds and drops the same hold check, and the tree is built
to the bound.
Synthesis keeps release 2.0's setup false path. Ahead of the scan swap
``scan_en`` reaches only the gates' test enables, and synthesis then gives
release 2.0's tile netlist bit for bit. The tile synthesized under the bound
kept 1 to 3 tracks of overflow at global route on five tries (run scan-b).

Release 2.0's layouts under the new shift constraints fail the bound by far
(run scan-a), because its tree was built with a setup false path. Repair
buffered the net for slew and fanout alone, into strings of buffers that
took 1,314 ps from the tile pin to the latest tile flop and 1,750 ps from the
quad pin to the latest spine flop. Slack at SS in the shift mode:

.. list-table::
   :header-rows: 1

   * - Bound
     - Release 2.0 layouts (scan-a)
     - Release 2.1 (record-2.1)
   * - Tile pin to the tile's flops and gates, 460 ps, tile sign-off
     - -919.4 ps
     - +144.8 ps (``clockgate$_112/SE``)
   * - Quad pin to the spine's flops and gates (833 ps) and to the tile
       pins (373 ps), quad sign-off, worst
     - -942.3 ps (spine)
     - +136.1 ps (``u_tile_ne/scan_en``)
   * - Quad pin to every flop and gate, 833 ps, flat
     - -1,807.7 ps (``u_tile_ne``)
     - +158.0 ps (spine, ``u_normalize.first_column[58]/SE``), +283.0 ps
       (worst tile, ``u_tile_se``)

Timed as an ordinary input at 833 ps in the functional mode, ``scan_en`` set
the tile's worst paths. Every failing end of the placed tile was a scan
enable, the worst at -59.9 ps (run grade-a). With the case analysis the
placed tile had +33.2 ps (run grade-b). Release 2.0 also tried the shift mode
with the shift mode's port budget of 4 ns (3 ns at the quad) on
``scan_en``, which cannot meet a one-core-cycle bound on the paths from
``clk`` into the ring chain's registers, and neither a false path nor a
longer bound there passed sign-off (the grade's run record, Closing the
1,200 MHz grade). Release 2.1 gives the pin an input delay of 0 instead, as
the resets have.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a fix found after the
base layers are made changes metal and vias only. The spares are a layout
addition. The flow places them at the floorplan, after the scan swap, so
they never pass through synthesis and no RTL holds them. Every spare is
FIXED and named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_3_nand2_1``), and the project's checks find them by the ``spare_``
prefix.

A cluster holds 24 cells of the regular threshold, the kinds that a metal fix
commonly needs:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``register``
     - ``SDFHx1``, the design's own scan flop
     - 2
     - D, SI and SE low, clock pin on the clock net
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - none
   * - ``nand2``
     - ``NAND2x1``
     - 4
     - high
   * - ``nor2``
     - ``NOR2x1``
     - 4
     - low
   * - ``aoi22``
     - ``AOI22x1``
     - 2
     - high
   * - ``oai22``
     - ``OAI22x1``
     - 2
     - low
   * - ``xor2``
     - ``XOR2x1``
     - 2
     - low
   * - ``inverter``
     - ``INVx2``
     - 4
     - low
   * - ``buffer``
     - ``BUFx4``
     - 2
     - high

Every input goes to the cluster's own tie-low or tie-high cell, split so that
each output rests at a constant and the two tie cells share the loads, and
every output stays open. The tie nets and all spares but the registers are
kept from repair, which otherwise gave each tie load a tie cell of its own
(529 cells added). The registers stay free for the tree builder, which must
move their clock pins.

There is no spare clock gate. A gate clocked at sink arrival would make any
clock it gated one gate delay late. A new register with an enable takes the
enable in its data path instead (an AOI22 and an inverter as the hold mux),
so no fix changes the clock structure (design review, S2). Each spare
register is a sink of the clock net that serves the logic around it, and is
connected before the tree is built. In the tile that is the root gate's
output, so the spares stop with the tile when it is idle. In the spine it is
``clk``, which our clock script hangs on the spine's own ungated tree. Their
arrivals are part of the clock tree's figures above.

Grid
~~~~

The clusters stand on a grid over each level's standard-cell area, so their
places follow from a distance and do not depend on where the units land
(design review, S4 and S5). Each area is cut to the rows inside it and split
into the fewest equal cells whose half diagonal stays within the reach, with
a cluster at the middle of each. The reach is 23 um in the tile and 38 um in
the quad, 2 um inside the floorplan check's limits of 25 and 40 um to leave
room for the spread of the cluster's own cells. Each cell takes the free
site nearest its cluster's centre, the registers first and then the tie
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Area, cut to its rows
     - Clusters
   * - ``dpe_tile``
     - the core's rows, 85.27 x 126.36 um between the SRAM columns and the
       pin band
     - 3 x 4
   * - ``dpe_quad``
     - spine column, 36.02 x 260.82 um
     - 1 x 4
   * -
     - south bar between x = 70 and 220 um, where its registers lie between
       the stream and load pins, 150.0 x 9.99 um
     - 2 x 1
   * -
     - north bar, 290.25 x 14.85 um
     - 4 x 1
   * -
     - channel west of the spine, 127.12 x 4.05 um
     - 2 x 1

The plan expected about 10 clusters in the spine. It takes 12, because the
result registers spread along the whole north bar with the result pins and
the channel west of the spine holds 90 to 140 registers of the normalizer
and the result merge.

The floorplan check reports the longest straight distance from a register's
centre to the nearest spare register's on each placed level, and fails above
the limit. In release 2.1 (run record-2.1):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Area
     - Longest distance, limit
     - Farthest register
   * - ``dpe_tile``
     - 12
     - 288 (24 registers)
     - 34.6 um²
     - 21.1 um, 25 um
     - ``g_lane[12].u_multiplier.p_mag[1]``
   * - ``dpe_quad`` (spine)
     - 12
     - 288 (24 registers)
     - 34.6 um²
     - 37.0 um, 40 um
     - ``u_result_merge.result_data[610]``

The quad as a whole holds 1,440 spare cells, 120 of them registers. The
tile's utilization at the floorplan counts the spares (tile outline, below).

Sign-off's structure, equivalence, RTL and crossing checks take the spares
with no entry of their own, and the equivalence check proves the placed
tile with its spares against the RTL. The scan chain check lists them by
the prefix as left out of the chains.

Spare map and base-layer digest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off holds a spare cell map of each level, written from the routed
layout by our own script (``scripts/spare_map``). The script fails if it
finds no spare, or a spare register whose clock pin is open or on a net
that is not a clock. In release 2.1 (run record-2.1) the tree builder
has hung a tile's 24 spare registers on 10 leaf nets below the root gate and
the spine's on 11 leaf nets of the spine's own tree.

.. list-table:: Spare map, one line a cell
   :header-rows: 1

   * - Column
     - Content
   * - ``name``, ``cluster``, ``kind``
     - the instance name and its two fields
   * - ``master``
     - the library cell
   * - ``lower_left_x_um``, ``lower_left_y_um``, ``orient``
     - the cell's place in the level's own frame
   * - ``clock_net``
     - the net on a spare register's clock pin, ``-`` for the other kinds

A metal-only fix is judged by sign-off's frozen check, which compares the fix
with its start, and make rebuilds that start from the committed sources. So
the release also commits a digest of each level's base layers, written by
``scripts/base_digest`` from the routed DEF and GDS (design review, S3). It
holds a hash of each placement row (the name, master, place and orientation
of every cell on it, fill and tap cells included), a line for each cell off
the rows (the SRAMs in the tile, the tiles in the quad), and a hash of each
GDS layer below M1 (well, fin, gate, dummy, gate cut, active, n and p select,
LIG, LISD and V0) and of the threshold and implant layers made with them
(SDT, SLVT, LVT, SRAMVT, P_SUB), each datatype on a line of its own. In
release 2.1 (run record-2.1) the tile's digest holds 468 rows, 5 cells off
the rows and 31 layers, and the quad's 1,058 rows, 4 cells off the rows and
31 layers.

``make base-digests`` writes the digests into the sign-off configuration,
and they are committed there with the release. ``make check-base-digest``
compares a rebuilt layout with them and names every row, cell or layer that
differs. ``make signoff`` runs it first, before either sign-off run, so a
fix never starts from a rebuild that differs from the made base layers. A
level with no digest committed is reported as not compared. The hand-off
also carries each level's digest beside its spare map. The integration
notes give the steps of a metal fix with the map and the digest (metal-only
fixes).

Cell counts
-----------

Synthesis asks for a clock gate outright on every register enable of 32 bits
or more, which gives the tile 165 gates besides its root gate (run gate32-a
in the run table). With the enables built as multiplexers the tile had
32,863 cells (trial-1). The routed counts add repair, clock and hold buffers
and the spare cells, and count neither tap nor fill cells. Synthesized
counts come from sign-off's size check, routed counts and SLVT shares from
``scripts/check_slvt``, for release 2.0 from run release-2.0 and for release
2.1 from run record-2.1. The whole quad's synthesized count is sign-off's
count over all levels, which leaves buffers and tie cells aside. The spares
never pass through synthesis and are counted apart.

.. list-table::
   :header-rows: 1

   * - Level, release
     - Synthesized
     - Spare cells
     - Routed
     - SLVT share, routed
   * - ``dpe_tile``, 2.0
     - 26,090 cells, 5,448 registers, 166 clock gates
     - none
     - 30,152 cells
     - 9.0%
   * - ``dpe_tile``, 2.1
     - 26,090 cells, 5,448 registers, 166 clock gates
     - 288
     - 29,789 cells
     - 15.8%
   * - Spine (``dpe_quad`` without its tiles), 2.0
     - 14,643 cells, 3,567 registers, 8 clock gates
     - none
     - 23,254 cells
     - 8.1%
   * - Spine, 2.1
     - 15,072 cells, 3,567 registers, 8 clock gates
     - 288
     - 23,577 cells
     - 7.9%
   * - Whole quad, four tiles and the spine, 2.0
     - 118,953 cells
     - none
     - 143,862 cells
     - 8.8%, against at most 35%
   * - Whole quad, 2.1
     - 119,382 cells
     - 1,440
     - 142,733 cells
     - 14.5%, against at most 35%

Release 2.1's tile netlist is release 2.0's, since synthesis keeps its
constraint on ``scan_en`` (scan, above). The spine was synthesized again
in release 2.1's build and has 429 cells more. Repair put more SLVT cells into
the routed tile than in release 2.0, and fewer cells in all.

Synthesis and repair at 833 ps chose more SLVT cells than at 938 ps, where
release 1.2 had 7.3% in the tile, 6.4% in the spine and 7.2% in the quad
(run release-1.2). The rounding mode adds four registers and the logic of
round toward zero to the spine. Release 1.0's spine had 14,555 cells and
3,563 registers as synthesized, 23,216 cells routed and 5.4% SLVT (run
release-1).

Thresholds and idle power of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 raised the tile's SLVT share from 9.0% to 15.8% and idle power
from 1.5% to 1.8% of full load, on release 2.0's tile netlist. Both stay well
inside their limits of 35% and 15%. Both are set by the cells of the base
layers, so a metal-only release keeps them as they are.

Two runs traced them. Run slvt-a built the tile to global route at 4 threads
from release 2.0 (0e3277d), from each later commit that changed the tile's
flow, and from release 2.1 with one change taken back at a time. Every build
synthesized the same netlist bit for bit, and the builds of 0e3277d and
fa8c54d repeated the figures of runs release-2.0 and record-2.1. Run idle-a
rebuilt release 2.0's quad at 4 threads, ran the power check on it (112.8 mW
and 1.5%, as in run release-2.0), and split the idle window of both releases
by instance at TT.

The SLVT rise comes from the setup repair at global route. There the repair
sizes every cell of the tile together, trading slack against area, even when
no endpoint lies inside its 25 ps aim, and most cells that it changes sit on
paths that met. In release 2.1 three endpoints lay inside the aim (worst
+13.9 ps), against 89 in release 2.0 (worst -9.4 ps), yet the repair changed
the threshold of 3,253 cells, against 2,206. The tile's SLVT cells went from
1,665 to 4,700 at that step (release 2.0: 1,294 to 2,711). Of the 3,136 cells
that it moved to SLVT, 2,660 had between 50 and 200 ps of setup slack through
them before the repair. Restricted to the cells of the failing paths, the same
repair on the same database changed 25 thresholds and reached +34.8 ps, where
the flow's reached +39.8 ps. On release 2.0's database it changed 83 and
reached +33.0 ps.

The number of cells swapped follows no single change of release 2.1:

.. list-table:: Tile at global route, same netlist (run slvt-a)
   :header-rows: 1

   * - Flow
     - Endpoints inside the aim
     - Cells swapped in threshold
     - SLVT after the repair
   * - Release 2.0 (0e3277d)
     - 89
     - 2,206
     - 9.0%
   * - and the ``scan_en`` bound (ee62a2c)
     - 9
     - 2,968
     - 12.6%
   * - and the chains through the synchronizers (a485ba4)
     - 0
     - 1,246
     - 6.5%
   * - and the spare cells (5836949)
     - 3
     - 3,340
     - 16.2%
   * - and the SRAM tap rule (d03297c), which is release 2.1's tile flow
     - 3
     - 3,253
     - 15.8%
   * - Release 2.1 without the spare cells
     - 0
     - 3,475
     - 16.9%
   * - Release 2.1 with the synchronizers out of the chains
     - 10
     - 3,737
     - 14.0%
   * - Release 2.1 with release 2.0's setting of ``scan_en``
     - 28
     - 2,233
     - 8.8%

The count more than doubles between builds one change apart, and with the
``scan_en`` bound in place the chains alone brought it below release 2.0's.
We read it as the outcome of the one-pass sizing on each placement, not as a
need of the design. Only one change adds SLVT cells of its own. The tree that
the flow builds to the shift mode's ``scan_en`` bound holds 253 SLVT buffers
in release 2.1's routed tile (0.85% of its cells), where release 2.0's tree,
padded for hold alone, had none.

Idle power rose by 0.378 mW, in three parts of about the same size. The
spine's 24 spare registers hang on its ungated ``clk`` tree (spare cells,
below), so they and the buffers that reach them run in idle. The tile's added
SLVT cells leak. The tiles' ungated branch grew.

.. list-table:: Standard-cell power in the idle window at TT, mW (run idle-a)
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 2.1
     - Change
   * - Spine's spare registers
     - none
     - 0.036
     - +0.036
   * - Spine's ungated ``clk`` tree, buffers
     - 0.452 (43)
     - 0.556 (48)
     - +0.104
   * - Tiles' ungated ``clk`` branches, buffers
     - 0.341 (4 x 12)
     - 0.446 (4 x 15)
     - +0.105
   * - Tiles' leakage, every cell
     - 0.288
     - 0.427
     - +0.139
   * - Everything else
     - 0.573
     - 0.567
     - -0.006
   * - Standard cells in idle
     - 1.654
     - 2.032
     - +0.378
   * - Standard cells at full load
     - 112.787
     - 111.182
     - -1.605
   * - Idle over full load
     - 1.47%
     - 1.83%
     - +0.36 points

The buffer rows hold internal and switching power, and their leakage stands
in the leakage row or under everything else. The spine's ungated tree serves
the same sinks in both releases apart from the spares, and six of its
buffers serve spares alone (0.049 mW). In the tiles all of the leakage rise
is in SLVT cells (0.059 to 0.095 mW a tile). The tile's ungated branch
clocks 31 registers and the root gate in both releases. It grew from 12 to
15 buffers in the build that added the spare clusters, although no spare
hangs on it, and we read it as the tree builder's answer to the new
placement. The tile's spare registers sit behind the root gate and draw
nothing in idle. Full load fell by 1.6 mW, mostly in the tiles' clock trees,
which adds 0.02 points to the share.

A base-layer release can take back most of both. The repair at global route,
restricted to failing paths, left the tile at 5.7% SLVT in a trial on
release 2.1's database that was not routed further. A gated clock for the
spine's spare registers would save up to 0.14 mW in idle, against the reach
of their clusters (design review, S2).

Floorplan
---------

Both outlines are fixed. The quad's die is 290.25 x 285.66 um, which is its
slot in the chip, and each tile's core is 127.116 x 126.36 um. Both are set
in the level's floorplan setup, and the quad's floorplan stops if the tiles,
spine, channel and bars do not fill its die exactly. The tile's utilization
is measured at its floorplan against 53% (tile outline, below). The drawing
is not to scale.

.. code-block:: text

      north edge: result_*, ring_out_*, scan_out (706 pins over 282 um)
    +--------------------------------------------------------------+
    | north bar, 14.72 um: result register, ring exit               |
    +-----------------------+------------+-------------------------+
    | u_tile_nw (R0)        |            |         u_tile_ne (MY)  |
    | SRAMs  logic  pins >  |   spine    |  < pins  logic  SRAMs   |
    +-----------------------+ 36.018 um  +-------------------------+  channel 8.232 um
    | u_tile_sw (R0)        |            |         u_tile_se (MY)  |
    | SRAMs  logic  pins >  |            |  < pins  logic  SRAMs   |
    +-----------------------+------------+-------------------------+
    | south bar, 9.984 um: operand buffer, load capture, ring entry |
    +--------------------------------------------------------------+
      south edge: clk, rst_n, stream_*, load_*, ring_*, scan_in (389 pins)

Tile outline
~~~~~~~~~~~~

The tile is 127.116 x 126.36 um, with its die and core the same. Its height
is set by its SRAM columns. The kit's LEF gives 16.72 x 42 um for
``fakeram_256x64`` and 16.72 x 84 um for ``fakeram_256x128``. The outer
column holds the ``fakeram_256x128`` and value SRAM 3, the inner column value
SRAMs 0 to 2. Stacked SRAMs stand 96 nm apart (two M4 pitches), because
abutted macros broke M4 spacing. The lowest SRAM pin lies 48 nm above the
macro's edge, and M4 needs 72 nm to a wide shape. The inner column is then
3 x 42 + 2 x 0.096 = 126.19 um tall, and the least number of 0.27 um rows
that holds it is 468 (126.36 um).

Its width of 2,354 sites was sized for 53% utilization, counted as standard
cells, tap cells and macros over the core, from the synthesized netlist of
run gate32-a (run table), and rounded up to the 0.054 um site:

* Macros: 4 x 702.24 + 1,404.48 = 4,213.4 um².
* Standard cells: 25,858 cells as synthesized, 3,832.7 um², and 396.7 um²
  more once the flops are swapped for scan flops.
* Tap cells (0.029 um²): an end cap at each end of a row and a tap every
  50 um of row, since the taps of neighbouring rows stand 25 um apart and
  alternate. Over 468 rows that is about 68.2 um² (47.9 um² as placed).
* Core at 53%: (4,213.4 + 3,832.7 + 396.7 + 68.2) / 0.53 = 16,058 um², so
  the width is 16,058 / 126.36 = 127.08 um, or 127.116 um on the site grid.

The plan's estimate of 26,000 cells at 0.09 um² gave about 121 um (122 um in
the plan). In release 2.0's build (run release-2.0) the project's
utilization check gives 53.0% at the floorplan over the fixed core of
16,062.4 um² (macros 4,213.4 um², cells, scan growth and taps 4,295.4 um²),
and repair, clock and hold buffers take the routed tile to 55.7%. Release
2.1 adds the 288 spare cells (34.6 um²), which the check counts with the
standard cells. Its tile stands at 53.2% at the floorplan (run record-2.1,
cells, scan growth, spares and taps 4,330.5 um²), 53.0% without the spares,
and at 55.5% routed.

Up to release 1.1 the floorplan sized the width again from each synthesized
netlist. At 127.116 um that leaves about 2 um² of cell area before the width
steps up a site. With 3% more cells the tile becomes 129.006 um wide
(16,301 um²) and the quad 83,993 um², against sign-off's die-area goals of
16,063 and 82,913 um², and a single extra site already fails both. The
quad's slot in the chip does not change between releases, so the outline is
now an input and utilization a result (design review, G2):

* The tile's floorplan reports cells, scan growth, spares, taps and macros
  over the fixed core against 53%.
* The project's utilization check holds that floorplan figure to 53% within
  one point, and the floorplan check in CI holds the placed tile within
  three.

In the tile's own frame the pins are on the east edge and the SRAMs on the
west:

* The outer column stands flush against the west edge and the inner one
  beside it, to avoid short rows beside the macros that the tap cells cannot
  reach.
* The ``fakeram`` pins all lie on the left edge of its LEF, on M4. The macros
  are placed in MY so that their pins face the spine.
* A 5.4 um channel between the columns holds the outer column's pin escapes.
  Rows stop 3 um short of every macro, so the channel takes no cells. Signals
  of the outer column cross the inner one on M5 and M6, since the macros block
  M1 to M4.
* The logic gets the width less 16.72 + 5.4 + 16.72 + 3 = 41.84 um, about
  85 um, where the scan netlist fills 39% of the rows at the floorplan. We
  keep it that low for the crossbar, which gives each of 16 lanes a 16-to-1
  mux of 16 bits and is the densest wiring in the tile. At a placement density
  of 0.6 the global route overflowed by a track beside the crossbar, and the
  tile is placed at 0.55 (runs grt-1 and grt-2).
* The placer has no regions in the tile. It puts the lanes, crossbar and
  adder tree between the SRAMs and the pins, with the lanes in order from
  south to north beside their value SRAMs.

Tile pins
~~~~~~~~~

All 546 signal pins of the tile lie on its east edge, 358 inputs and 188
outputs, and none on the other edges. The counts come from the tile's port
table in the interface specification:

.. list-table::
   :header-rows: 1

   * - Group, south to north
     - Pins
   * - ``ld_*`` (with ``ld_ready``, ``ld_pending``, ``ld_busy``)
     - 70
   * - ``wake`` and ``col_*`` (with ``col_bubble`` and ``col_ready``)
     - 268
   * - ``sum_*``
     - 167
   * - Resets, ``tile_id``, ``ring_clk``, ring hop in and out, scan
     - 40
   * - ``clk``, in the middle of the edge
     - 1
   * - East edge in all
     - 546

The pins stand at an even pitch along the whole edge, 1 um in from each end,
in the order of the groups and alternating between M4 and M6. That is 124.36
um for 546 pins, 0.228 um apart, or 0.456 um between pins of one layer,
which is more than nine M4 tracks and seven M6 tracks. ``clk`` sits at
63.08 um, among the column pins. A pin that would land on a supply strap of
its layer moves to the other layer (42 pins as built), and pin placement
snaps each pin onto its track by a few nanometres. The order follows
the data flow from south to north. Because west tiles stand in R0 and east
tiles in MY, north and south tiles share it. The supply pins are on M6.

Quad outline
~~~~~~~~~~~~

From south to north, in rows of 0.27 um: a south bar of 37 rows (9.99 um),
a tile of 468 (126.36 um), a channel of 30 (8.1 um), a tile of 468 and a
north bar of 55 (14.85 um), 285.66 um in all. From west to east: a tile of
127.116 um, the spine of 36 um (36.018 um on the site grid) and a tile,
290.25 um in all. The quad is 290.25 x 285.66 um (0.083 mm²).

* West tiles stand in R0 and east tiles in MY, so that every tile's pins face
  the spine. The tiles stand flush with the quad's west and east edges.
* Each tile is then moved onto the quad's routing tracks, so that its pins,
  which lie on the tile's own tracks, meet the quad's. Tiles placed at exact
  coordinates left 1,721 tile pins off the tracks (run qroute-1). The south
  tiles move 6 nm down to y = 9.984 um and the north tiles 126 nm up to
  y = 144.576 um, so the channel is 8.232 um and the north bar 14.724 um.
* The channel is inside the 10 um limit for channels between tiles. The
  spine is the quad's own logic region and is sized by its wiring below.
* The north bar is 55 rows because the result bits that run east and west to
  their pins overflowed the horizontal tracks where the bar meets the tiles'
  corners in bars of 45 rows (run qgrt-1) and 50 rows. A bar of 60 rows put
  the die's north edge off the M5 track grid, and the router then left wire
  ends of the north pins outside the die.
* Rows stop 2 um short of each tile.
* The bars are named for the port registers that the plan put there. Where
  the placer put them is given under the pipeline above.

Spine width
~~~~~~~~~~~

The spine is as wide as its vertical tracks require. The tech LEF gives the
vertical layers these pitches: M3 0.036 um, M5 0.048 um and M7 0.064 um.

Through traffic sets the width. About 270 bits go north from the south bar to
the centre (column 256, fold 8, valid, and a bubble mark and ``wake`` for each
tile), with about 70 more for the load beat and the per-tile load valids.
About 660 go from the centre to the north bar: 16 slots of 40 bits with the
mask and valid make 657, and the ring makes 666. We plan long buses on M5
and M7 and give them about half of those tracks, leaving the rest for the
power straps (the M7 straps alone take 12% of M7), the clock trunk and local
wiring. M5 and M7 offer 20.8 + 15.6 = 36.5 tracks per um, so half is 18.2
bits per um and 666 bits need 36.5 um. The spine is 36 um, where the north
half uses 666 of 1,312 tracks (51%). The south half needs about 20 um for
its 360 bits, and the spare space holds the load steer and the reset
pipeline. M3 (27.8 tracks per um) stays with the spine's own cells, and the
40 scan wires, which shift at 100 MHz, also run there.

The tile buses add to this. In the plan the column bus left a register at
the centre and the sums came back to it, so that just north of the centre
the through traffic, the north tiles' column (268) and load (70) buses and
two tiles' sums (334) crossed one cut, about 1,350 bits. The plan put the
column and load buses on M3 in the spine and the sums on M7 over the tiles'
inner edge, which the tiles leave free because they stop at M6. The flow
assigns no layers to these buses. The router picks them, and the flow only
keeps back less of M2 to M6 for the detailed router than of the other layers
(0.15 of M2 and M3 and 0.10 of M4 to M6, against 0.25), because the buses
run in long straight wires. Release 2.0 kept back 0.20 of M2 and 0.15 of M5
and M6. With the spares in, the north-east tile's corner at (163, 271) um
kept 2 tracks of overflow on M5 and M6 at 0.15 (run int-a), and then 1 on M2
at 0.20 (run int-b).

As built the spine is 36.018 um and routes without overflow. With 0.25 kept
back on every layer the first global routes overflowed where the north bar
meets the tiles' corners and in the spine where the north-west tile's first
pins meet the buses that pass them (qgrt-1). The taller north bar and the
lower shares cleared both. A spine of 38 um (qgrt-7) did not move the
crowded spot in the spine and cost setup, so the spine stays at 36 um.

Quad pins
~~~~~~~~~

The counts come from the quad's port table in the interface specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - South
     - ``clk``, ``rst_n``, ``stream_*`` (266 with ``stream_ready``), ``load_*``
       (69 with ``load_ready`` and ``load_busy``), ``ring_clk``,
       ``ring_rst_n``, ``ring_in_*`` (9), ``scan_en``, ``scan_in`` (40)
     - 389
   * - North
     - ``result_*`` (657), ``ring_out_*`` (9), ``scan_out`` (40)
     - 706
   * - East, west
     - none
     - 0

The pins stand 0.4 um apart, alternating between M5 and M7, centred on the
spine, with ``clk`` in the middle of the south edge. The 389 south pins take
155 um (from 67.52 to 222.73 um) and the 706 north pins 282 um (from 4.12 to
286.12 um) of the 290.25 um edge. A pin that would land on a supply strap
takes the other layer (7 on the south edge, 13 on the north). The bars carry
the wiring between the pins and the spine, and the result bits that run
east and west across the north bar set its height (quad outline, above).

Layers
~~~~~~

* Tiles route M1 to M6, with signal wires from M2 up and the clock from M4
  up, and their pins are on M4 and M6.
* The quad routes M1 to M7, with signal wires from M2 up and its clock from
  M4 up, and crosses the tiles on M7 only. Its pins are on M5 and M7.
* M8 and M9 carry power only, in the quad's mesh. The tiles use nothing above
  M6.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static drop is at most 3% of the supply on each rail, and the levels share it
because their drops add: 1% in the tile and 2% in the quad (7 mV and 14 mV at
the typical 0.70 V at which the drop is read).

* Tiles use M1 and M2 rails and M5 and M6 straps in pairs every 5.4 um (M5
  over the SRAMs' M4 supply stripes), with M6 supply pins. The tile's 1% is
  measured from those pins.
* The spine and bars use the same lower grid. M7 strap pairs (0.544 um)
  come every 10.8 um over the bars, the channel and the spine, and every
  5.4 um over each tile, in line with the core's pairs, where they meet the
  tile's M6 pins. The tiles draw nine tenths of the quad's power, so their
  current needs the extra V6 arrays.
* The quad's mesh has M8 straps (horizontal) and M9 straps (vertical), 1.6 um
  wide (the widest that the wide-metal spacing allows within a pair), in pairs
  every 7.2 um, 1.0 um apart within a pair. The strap centres lie at
  4.0 + 7.2k um (VSS) and 6.6 + 7.2k um (VDD) from the quad's lower left
  corner, in both directions.
* Bumps follow a micro-bump rule of 20 um pads at least 40 um apart, centre
  to centre. The rule holds across the quad's edges as well, since quads
  abut in the chip, so no bump centre lies within 20 um of an edge. The
  bumps stand in seven rows 36 um apart, from y = 34.8 um. In each row a
  bump comes every 43.2 um (six strap pairs), alternating between VDD and
  VSS, and every other row is shifted by 21.6 um. Each bump sits on an M9
  strap of its own rail, so a VSS bump stands 2.6 um left of the point of
  the regular pattern. That gives 21 bumps a rail, at least 40.6 um apart.
* A pad feeds every M9 strap of its rail that it covers (three), at five
  points 3.6 um apart along each. ``scripts/bump_sources.py`` writes the
  points for the sign-off configuration, prints the bump list with
  ``--list``, and stops if two bumps stand closer than the rule.

The first grid had M8 and M9 pairs every 21.6 um and M7 pairs every 10.8 um
over the tiles, and dropped 2.77% (VDD) and 3.27% (VSS). Solves with one
part of the path made ideal put two thirds of that in the M8 and M9 mesh
between the bumps and most of the rest in the M7 straps over the tiles. The
denser grid above dropped 1.27% and 1.19% in sign-off with a first bump
pattern of 16 um pads, 36 a rail, whose VDD and VSS pads stood only 3 um
apart. On the pattern above, which keeps the bump rule, it drops 1.55%
(VDD) and 1.27% (VSS) in release 2.0's sign-off (run release-2.0), with both
worst points in the north bar, the VDD one at the spine's north end. The
drop rises with the clock. At 938 ps release 1.2's quad dropped 1.33% and
1.08% (run release-1.2) and release 1.0's 1.38% and 1.11% on the same grid
and bumps (Quad bump pattern).

RTL freeze
----------

The RTL in ``rtl/`` is frozen from the build that took both levels to GDS.
An RTL change from here on needs a reason from a sign-off or run report, a
review finding or a failing test, and its commit message names that reason.

Releases
~~~~~~~~

Release 1.0 froze the RTL. Release 1.1 added round toward zero as an ECO on
release 1.0's routed quad, with its RTL change kept as a patch, so that the
frozen sources still rebuilt release 1.0. The 1,200 MHz grade rebuilds every
stage from synthesis, which an edit of an old routed database cannot carry,
so release 1.2 applies that change to ``rtl/`` and builds the quad from the
RTL. The function is release 1.1's, and only ``quad_normalize``,
``quad_ring_node``, ``tile_ring_node`` and ``dpe_quad`` changed. The tile's
ring node drives CONTROL bit 1 out as ``toward_zero``, which the tiles leave
open, so the tile's logic is as before. Each release rebuilds from its commit
(integration notes, releases).

Release 2.0 is the same quad at 833 ps. Its function, ports, pins, latency
and outlines are release 1.2's. The RTL differs only in the enable of the
load capture gate (spine gates, above), and the functional constraints hold
``scan_en`` at 0 (scan, above). The flat timing check times the routed
layouts of both levels at 833 ps and again at 938 ps, with the port budgets
kept in picoseconds, so that the same layouts can also be stated for the
1,066 MHz slot. Its figures come from commit 0e3277d (run release-2.0).

Release 2.1 is release 2.0 with spare cells in both levels and ``scan_en``
timed in the shift mode. The RTL did not change, and function, ports, pins,
the 14-edge latency, both outlines and the 833 ps clock are release 2.0's.
The changes are in the layout flow, the constraints and the checks:

* Clusters of 24 spare cells on a grid over both levels, with a spare map
  in the hand-off and a committed digest of the base layers that
  ``make signoff`` compares first (spare cells, above).
* The shift mode bounds ``scan_en`` to one core cycle from the pin, split
  between the levels, and the flow builds its tree to that bound (scan,
  above).
* The chains pass through the ring and core synchronizers, first stage
  directly ahead of the second. Only the two reset synchronizers stay out.
* The tile's SRAM clock buffers tap no net with more than a quarter of the
  tile's registers behind it. The flat skew went from 82.0 to 45.5 ps
  (clock tree, above).
* The quad's repair aims 20 ps past zero setup slack, and the quad keeps
  back less of M2, M5 and M6 for the detailed router (spine width, above).

Release 2.1's figures in this document come from run record-2.1
(``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on commit ebc05b3).
