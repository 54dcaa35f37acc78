Round-toward-zero ECO
=====================

Release 1.1 adds round toward zero to the spine's FP32 normalization,
selected by bit 1 of the quad node's CONTROL register (node 0, address 0x1).
The tiles do not change. The change is made as an ECO on release 1.0's
routed quad database, whose RTL, model, testbench, constraints and flow
scripts stay as they are, so that ``make`` still rebuilds release 1.0.

The change
----------

With CONTROL bit 1 at 0, as after every core reset, every result is the same
as in release 1.0. With bit 1 at 1, a BF16 slot is rounded toward zero as
IEEE 754 defines it for binary32:

* the significand is cut to 24 bits with no increment, so no rounding carry
  raises the exponent;
* the first normalize stage's ``first_carried`` still raises the exponent by
  one, since it corrects the leading-zero count of a negative power of two
  and is no rounding;
* a finite sum whose exponent reaches 255 gives the largest finite number
  with the sum's sign (``0x7F7FFFFF``, ``0xFF7FFFFF``) in place of an
  infinity;
* flushing (``b <= 0``), the special codes and INT8 slots are unchanged.

A sum below 2**24 in magnitude is exact, so INT8 slots and segments of one
or two lanes read the same in both modes unless they overflow (one lane of
``0x7F00`` by ``0x4000`` gives ``0x7F800000`` under nearest-even and
``0x7F7FFFFF`` toward zero).

The RTL change (``eco/rounding/rtl.patch``)
-------------------------------------------

* ``tile_ring_node`` drives CONTROL bit 1 out as ``toward_zero``. The tile
  leaves it open, so the tile's netlist is unchanged. ``quad_ring_node`` and
  ``dpe_quad`` carry it to ``quad_normalize``.
* First normalize stage (edge n + 12 for a column accepted at edge n): for a
  BF16 tile, the guard bit ``first_field[s][3]``, the first bit below the 24
  kept bits, is registered as 0 when ``toward_zero`` is 1. The second
  stage's nearest-even increment needs that bit, so it is never taken. A
  register ``first_truncate[t] <= toward_zero & sum_format[t]`` for each
  tile carries the mode with the column.
* Second normalize stage: an overflow with ``first_truncate[t]`` set gives
  ``{sign, 0xFE, 0x7FFFFF}``.

The mode is taken at the first stage because the second stage's rounding
paths have 41 to 120 ps of slack at SS in release 1.0, and the mode bit comes
from the quad node at the south end, about 250 um away.

Outcome at a mode change
------------------------

A column takes the mode that CONTROL bit 1 holds after edge n + 11, where n
is the edge that accepted it. The ring side raises the crossing's request on
the edge that takes the write's data beat, two flops synchronize it, and the
core side writes CONTROL on the next edge.

Take as edge 1 the first ``clk`` edge after the ``ring_clk`` edge at which
the quad node takes the write's data beat, both counted at the registers.
CONTROL is written at edge 3, or at edge 4 when the request meets the
synchronizer's setup window at edge 1. Then:

* a column accepted at edge -9 or earlier reads the old mode;
* a column accepted at edge -7 or later reads the new mode;
* a column accepted at edge -8 reads either;
* the mode switches exactly once, with no switch back, because it is one
  register bit read at one stage.

Counted at the pins, the window is one edge wider (edge -9 may read either
as well), because the spine's ``clk`` registers are clocked 90 to 185 ps
later than its ``ring_clk`` registers at SS. ``doc/interface.rst`` states
the window at the pins.

A write dropped by a busy crossing (STATUS bit 0) leaves the mode as it was.
A core reset clears CONTROL, so the mode is nearest-even after every core
reset, and a write lost around a core reset leaves it at nearest-even.
Software writes CONTROL again after each core reset and reads it back before
it sends columns that need round toward zero.

The netlist edit
----------------

There is no tool that computes a functional patch, so the ECO's logic is
written as its own small module (``flow/dpe_quad_rounding/rounding_patch.sv``)
that reads and drives the routed quad's register nets, synthesized alone,
and added cell by cell to the routed database by
``flow/dpe_quad_rounding/eco.tcl``:

* The guard bit's register input is cut: ``guard_next = guard & ~(mode &
  format)``. One AND gate for each slot on the first stage's path, which has
  95 ps or more of slack at SS.
* Four new mode registers (``u_normalize.first_truncate[t]``), the same scan
  flop as the tile's ``first_format[t]`` register, on its gated clock net,
  placed beside it and inserted after it in its scan chain.
* Overflow is found again from the first stage's registers, without the
  rounding carry: the exponent ``base - zeros + carried`` on 11 bits is 255
  to 1023. For each tile, the base alone decides this when it lies from 286
  to 1022, and within 32 of either bound the slot's count decides it, by a
  5-bit compare. This runs beside the second stage's rounding and is not on
  its critical path.
* ``saturate = first_truncate & ~zero & ~special & overflow`` drives an OR
  gate into each value register's input for fraction bits 22:0 and an AND
  gate for bit 23 (the exponent's lowest bit), which turns ``{sign, 0xFF,
  0}`` into ``{sign, 0xFE, 0x7FFFFF}``. This adds one gate to the value
  registers' inputs, placed beside each register.
* No cell of the start is moved, resized or removed. Fill comes out only
  where a new cell stands and goes back after routing. The new and rewired
  nets are routed by the router, which keeps the start's sound wires.

The patch is about 780 cells; repair adds buffers and resizes only new cells.

Timing paths
------------

* CONTROL bit 1 (south) to the four mode registers and the 16 guard-bit
  inputs (north): about 250 um, a single-cycle path with no exception,
  because a CONTROL write can land mid-traffic. Its slack at SS is given in
  the ECO record.
* Mode and overflow logic to the value registers: first-stage registers to
  second-stage registers, one cycle.
* The extra gate at each value register's input: the rounding paths lose
  one gate delay.

Tests
-----

The ECO's bench (patches in ``eco/rounding/``) checks from the patched model,
in both modes: a tie, sums just below and above a tie, an all-ones
significand that carries into the exponent under nearest-even and not under
round toward zero, the largest finite result, an overflow, a sum that rounds
up to the smallest normal under nearest-even and flushes under round toward
zero, a negative power of two (``0xBF80`` by ``0x3F80`` gives
``0xBF800000``, ``0xA000`` by ``0x2000`` gives ``0x80800000``), both signs,
specials and INT8 slots. A mode-change run streams a column every cycle
across the CONTROL write, with columns whose sums differ between the modes,
and checks that the switch falls in the window above, once. The same columns
check a write dropped by a busy crossing, a write dropped in a core reset,
and the mode after a core reset. The equivalence check proves the ECO'd
netlist equal to the patched RTL synthesized.
