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

The ports and registers of ``dpe_quad`` and ``dpe_tile``, with their cycle
rules and the outcome wherever two requests meet, are in the interface
specification (``interface.rst``). This document holds the formats, the design
and its floorplan and clocking.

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

For each slot with a sum, the spine forms a 32-bit value.

* INT8: the 28-bit sum sign-extended to 32 bits.
* BF16 special: ``0x7F800000`` (plus infinity), ``0xFF800000`` (minus
  infinity), ``0x7FC00000`` (NaN).
* BF16 zero sum: ``0x00000000``.
* Otherwise, with ``M = |S|`` and ``p`` the position of its leading one
  (0 to 27), the biased exponent is ``b = p + Emax - 148``. The significand is
  ``M`` rounded to 24 significant bits, to nearest with ties to even; a carry
  out of the rounding raises ``b`` by one. The range tests below use ``b``
  after that carry, so a sum that rounds up to the smallest normal number
  gives ``0x00800000`` (with its sign). When ``b <= 0`` the result is a zero
  with the sum's sign (flushed). When ``b >= 255`` it is an infinity with the
  sum's sign. Otherwise it is ``{sign, b[7:0], fraction[22:0]}``.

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

From pins to pins the path holds 15 registers: two in the spine's south half
(operand buffer, broadcast), nine in the tile (T1 to T9) and four in the
spine's north half (capture, two normalize stages, result register). Counted
as edges after the one that accepts a column, that is 14. Four stages carry
long wires across the floorplan below: the south bar to the centre (about 130
um), the centre to a tile's pins and back (up to about 120 um each way) and
the last normalize stage to the north bar (about 135 um). None of them holds
more than a little logic besides its wire.

Clocks, gating and resets
-------------------------

Clock tree
~~~~~~~~~~

``clk`` enters at the south pin in the middle of the spine. A trunk, placed by
our own script, runs north up the spine on M7 with double width and spacing.
It taps the south bar, each tile's clock pin (the middle of its spine-facing
edge), the spine's centre and the north bar. Below each tap the tree builder
makes the local tree. Planned arrivals at SS, from the quad's ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Point
     - Plan
   * - Tile clock pin, which is the root gate's clock pin
     - about 150 ps (four repeated trunk stages of about 25 ps, and the tap)
   * - Tile flops, through the root gate and the tile's tree
     - about 350 ps (about 200 ps inside the tile)
   * - Ungated tile registers, on their own branch
     - balanced to the tile flops, about 350 ps
   * - Spine and bar flops
     - balanced to the tile flops, about 350 ps
   * - SRAM clock pins, hung on the register tree
     - about 25 ps ahead of their tile's flops
   * - Limit for any flop or SRAM clock pin
     - 590 ps

That leaves about 240 ps between the planned arrival and the 590 ps limit.
Only the root gate's clock pin sits ahead of the window that holds every sink,
because the gate must see the edge before it passes it on. The kit gives the
SRAMs a typical timing view only, so the SRAM figures above are estimates.

All sinks of the quad, flops and SRAM clock pins of every tile and of the
spine, must lie within 100 ps of each other. We share that window as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - Flops within one tile's tree
     - 25 ps
   * - Between the four tiles (trunk taps, mirrored copies)
     - 15 ps
   * - Spine flops against tile flops
     - 20 ps
   * - SRAM clock pins ahead of their tile's flops
     - 25 ps
   * - Margin for corners and derates
     - 15 ps

The SRAM offset is set for hold, because each ``fakeram`` input needs 50 ps of
hold at every corner. Clocking the SRAM 25 ps early gives the T1 registers
that drive it that much of the 50 ps, and gives the read path from T2 to T3 25
ps more than a period. At each level sign-off also holds the registers on
port paths close to their own mean arrival (for ASAP7, 5% of the period or
30 ps), which is another reason the ungated registers are balanced to the
rest.

The root gate's enable is launched by ``gate_en`` on the ungated branch (about
350 ps) and must reach the gate before its next edge (938 + 150 ps). After
28 ps of setup uncertainty and about 130 ps for clock-to-output, the wire and
the gate's setup, about 580 ps of slack remain (estimate). The path is timed
from the early clock at the gate, which is why we keep ``gate_en`` beside the
clock pin.

``ring_clk`` enters at the south edge beside ``clk`` and has its own small tree
at both levels, with its trunk beside the ``clk`` trunk and each tile's
``ring_clk`` pin beside its ``clk`` pin. The 590 ps limit does not apply to
it, but we balance it the same way, so that the ring hops between nodes
(about 40 um across the spine) hold with few buffers. Its paths have 10 ns.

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
load beat (the tile that the record names, and all four tiles for a header,
since every tile sees every header). The gate then passes the edge on which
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

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous and low active at the pin. It is synchronized once in
the spine and sent, pipelined, to every node, so that all registers of the
core domain leave reset on the same edge. Registers use synchronous resets.
The synchronizer has two registers, and a capture register at each node
(in each tile and in the south bar, centre and north bar of the spine) takes
its output on the same edge. The core's registers therefore work normally
from the fourth rising edge of ``clk`` after ``rst_n`` rises (the fifth when
the rise falls inside the synchronizer's setup window). The synchronizer has
no asynchronous path, so ``rst_n`` must stay low for at least eight ``clk``
cycles with the clock running, for every node to see a synchronous reset
edge. The gates are open during reset, so no node misses it. The ready
outputs fall one edge ahead of the reset itself, so no transfer is taken
into a reset.

A core reset alone:

* clears every pipeline valid bit, so no result leaves for columns in flight,
  and holds ``stream_ready``, ``load_ready`` and ``load_busy`` low;
* clears all metadata (256 cycles after the reset ends), so every fold reads as
  never loaded; the value SRAMs keep their words, which no later fold uses
  without a new load;
* drops the load record in progress; the loader then waits for a header;
* clears the core-side ring registers (CONTROL and SCRATCH of every node) and
  the ring-side copies of them; ring traffic goes on, and a core-side write
  during the reset and the clear is dropped and flagged in STATUS; a write
  whose crossing is in progress is withdrawn and lost.

``stream_ready`` and ``load_ready`` rise together when all four tiles have
finished their clear, about 260 cycles after ``rst_n`` rises.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is asynchronous and low active at the pin, synchronized once in
the spine on ``ring_clk`` and pipelined so that every ring node leaves reset on
the same ``ring_clk`` edge. As for the core reset, that is two synchronizer
registers and a capture register at each node, so the ring takes its first
beat at the fourth rising edge of ``ring_clk`` after ``ring_rst_n`` rises (the
fifth when the rise falls inside the setup window). Beats before that edge
are dropped.
``ring_rst_n`` must stay low for at least eight ``ring_clk`` cycles with the
clock running.

A ring reset alone drops the frames on the ring, clears STATUS and leaves the
core domain, its traffic and its core-side ring registers as they are. The
ring-side copies of the core-side registers are not cleared by it, so a read
after a ring reset returns the core side's value. A core-side write whose
crossing is in progress when the ring reset arrives may or may not take
effect. The copy follows the core side's acknowledge, so it agrees with the
register once the crossing is idle again.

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
(CONTROL, SCRATCH). A write to a core-side register crosses to ``clk`` through
a handshake with the data held stable, and is acknowledged back. The ring side
keeps a copy of each core-side register, renewed from the core side on each
acknowledge and cleared while the core is in reset, and a read returns that
copy. The register map, the frame timing at the ports and the rules for
writes that meet a busy crossing or a reset are in the interface
specification.

Scan
----

Full scan with ``SDFHx*`` flops, one clock to a chain and at most 1,000 flops
a chain. Clock gates take ``scan_en`` as their test enable. Reset
synchronizers and the ring and core synchronizers stay out of the chains.
In ``shift`` mode both clocks run at 10 ns.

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
placement. From the register widths of the pipeline stages we estimate about
5,300 flops on ``clk`` in a tile (about 760 a chain) and about 3,500 in the
spine (about 500 a chain), inside the 1,000 limit. The ``ring_clk`` chains hold
only the ring nodes, some tens of flops. These counts are estimates until the
scan netlist exists.

Floorplan
---------

.. code-block:: text

      north edge: result_*, ring_out_*, scan_out (706 pins, whole edge)
    +------------------------------------------------------------+
    | north bar, 12.15 um: result register, ring exit             |
    +----------------------+-----------+-------------------------+
    | u_tile_nw (R0)       |           |        u_tile_ne (MY)   |
    | SRAMs  logic  pins > |   spine   | < pins  logic  SRAMs    |
    +----------------------+  36 um    +-------------------------+  channel 8.1 um
    | u_tile_sw (R0)       |           |        u_tile_se (MY)   |
    | SRAMs  logic  pins > |           | < pins  logic  SRAMs    |
    +----------------------+-----------+-------------------------+
    | south bar, 9.99 um: operand buffer, load capture, ring entry |
    +------------------------------------------------------------+
      south edge: clk, rst_n, stream_*, load_*, ring_*, scan_in (389 pins)

Tile outline
~~~~~~~~~~~~

The tile's height is set by its SRAM columns. The kit's LEF gives 16.72 x 42
um for ``fakeram_256x64`` and 16.72 x 84 um for ``fakeram_256x128``. The outer
column holds the ``fakeram_256x128`` and value SRAM 3, the inner column value
SRAMs 0 to 2, so each column is 126 um tall. The least number of 0.27 um rows
that holds it is 467, and the tile is 126.09 um tall.

Its width follows from 53% utilization, counted as standard cells, tap cells
and macros over the core (the tile's die and core coincide):

* Macros: 4 x 702.24 + 1,404.48 = 4,213 um².
* Standard cells, an estimate until synthesis: 26,000 cells. About 5,300 are
  scan flops (``SDFHx1``, 0.3645 um²), 1,930 um². We take the other 20,700 at
  0.09 um² on average (in the kit's LEF a NAND2 is 0.06 um², an AO22 0.13 and
  a full adder 0.20), 1,860 um². Together about 3,800 um².
* Tap cells (0.029 um²): an end cap at each end of a row and a tap every
  50 um of row, since the taps of neighbouring rows stand 25 um apart and
  alternate. Over 467 rows that is about 55 um².
* Core at 53%: (4,213 + 3,800 + 55) / 0.53 = 15,220 um², so the width is
  15,220 / 126.09 = 120.7 um, about 121 um. The plan's 122 um lies within the
  error of this estimate.

At that width the macros take 27.7% of the core and the cells 25.3%. The
floorplan script repeats this sum with the synthesized netlist's area and the
area that scan adds, and rounds the width up to the 0.054 um site, so the
figures here are replaced by the netlist's at the first floorplan. The
floorplan check in CI reads the utilization from the placed tile.

In the tile's own frame the pins are on the east edge and the SRAMs on the
west:

* Both SRAM columns stand flush against the west edge, to avoid short rows
  beside the macros that the tap cells cannot reach.
* The ``fakeram`` pins all lie on the left edge of its LEF, on M4. The macros
  are placed in MY so that their pins face the spine.
* A 5.4 um channel between the columns holds the outer column's pin escapes.
  Rows stop 3 um short of every macro, so the channel takes no cells. Signals
  of the outer column cross the inner one on M5 and M6, since the macros block
  M1 to M4.
* The logic gets the width less 16.72 + 5.4 + 16.72 + 3 = 41.84 um, about
  79 um, where the estimate places cells at 39% density. We keep it that low
  for the crossbar, which gives each of 16 lanes a 16-to-1 mux of 16 bits and
  is the densest wiring in the tile.
* Lanes, crossbar and adder tree lie between the SRAMs and the pins, lanes in
  order beside their value SRAM.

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
in the order of the groups and alternating between M4 and M6. That is 124.09
um for 546 pins, 0.228 um apart, or 0.455 um between pins of one layer,
which is more than nine M4 tracks and seven M6 tracks. A pin that would land
on a supply strap of its layer moves to the other layer. The order follows
the data flow from south to north. Because west tiles stand in R0 and east
tiles in MY, north and south tiles share it. The supply pins are on M6.

Quad outline
~~~~~~~~~~~~

From south to north, in rows of 0.27 um: a south bar of 37 rows (9.99 um),
a tile of 467 (126.09 um), a channel of 30 (8.1 um), a tile of 467 and a
north bar of 45 (12.15 um), 282.42 um in all. From west to east: a tile, the
spine of 36 um (36.018 um on the site grid) and a tile, about 277 um with
the estimated tile. The quad is then about 277 x 282 um (0.078 mm²).

* West tiles stand in R0 and east tiles in MY, so that every tile's pins face
  the spine. The tiles stand flush with the quad's west and east edges.
* The channel between north and south tiles is 8.1 um, inside the 10 um limit
  for channels between tiles. The spine is the quad's own logic region and is
  sized by its wiring below.
* Rows stop 2 um short of each tile.
* The bars hold the port registers. The south bar holds the operand buffer
  (about 270 flops), the load capture (67), the ring entry and the reset
  synchronizers. The north bar holds the result register (657 flops, about
  240 um² as ``SDFHx1``) and the ring exit.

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

The tile buses add to this near the centre. The column bus runs from the
centre register to the column pins of each tile and the sums come back from
the sum pins, up to about 120 um away (the north tiles' sum pins stand 82 to
120 um north of the centre, the south tiles' column pins 52 to 113 um south
of it). Just north of the centre all of them cross one cut: the 666 bits of
through traffic, the column (268) and load (70) buses of the north tiles and
two tiles' sums (334), about 1,350 bits. We carry the column and load buses
on M3 in the spine (about 340 of its 1,000 tracks) and each tile's sums on
M7 over its own inner 30 um (167 of 468 tracks), which the tiles leave free
because they stop at M6. The first global route of the quad reads this cut.
If it overflows, the spine widens and the quad with it, and nothing else in
the outline moves.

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
155 um. The 706 north pins would take 282 um, so they fill the whole north
edge at about 0.39 um. The bars carry the wiring between the pins and the
spine. In the north bar about 330 result bits run each way from the spine,
against 443 tracks of M4 and M6 in its 12.15 um, about three quarters of
them. The first global route reads this too. Pins packed closer on the north
edge, or a taller north bar, would relieve it.

Layers
~~~~~~

* Tiles route M1 to M6, with signal wires from M2 up, and their pins are on
  M4 and M6.
* The quad routes M1 to M7, with signal wires from M2 up, and crosses the
  tiles on M7 only. Its pins are on
  M5 and M7.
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
* The spine and bars use the same lower grid. M7 strap pairs (0.544 um, every
  10.8 um) cross the tiles and the spine and meet the tiles' M6 pins.
* The quad's mesh has M8 straps (horizontal) and M9 straps (vertical), 1.6 um
  wide, in pairs every 21.6 um, 1.0 um apart within a pair. The strap centres
  lie at 4.0 + 21.6k um (VSS) and 6.6 + 21.6k um (VDD) from the quad's lower
  left corner, in both directions.
* Bumps feed the mesh at 16 um pads on the M9 strap of their own rail. They
  stand on every second crossing of their own rail's straps, 43.2 um apart,
  VDD at (28.2 + 43.2i, 28.2 + 43.2j) um and VSS at (47.2 + 43.2i,
  47.2 + 43.2j) um, for i and j from 0 to 5. That is 36 bumps a rail. The
  sign-off configuration feeds each bump at five points along its strap under
  the pad (``scripts/bump_sources.py`` writes the list).

A first-order estimate of the mesh's share: at the estimated full-load power
of about 170 mW (see the integration notes) each rail carries about 240 mA,
about 6.7 mA a bump. The kit's extraction rules give M8 and M9 about 0.35
ohm a square, and straps that cover 1.6 / 21.6 of each layer for each rail
act as about 4.7 ohm a square. A sheet fed at points 43.2 um apart from 16 um
pads drops about ``I R ln(43.2 / 8) / (2 pi)``, about 8.5 mV (1.2%). That
leaves about 0.8% of the quad's 2% for V6 to V8, M7 and the spine's lower
grid, which is tight. Denser M8 and M9 straps would cut the mesh's share in
proportion. The ir check on the routed quad replaces this estimate.
