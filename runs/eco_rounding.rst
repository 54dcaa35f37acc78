Round-toward-zero ECO on the routed quad
========================================

Release 1.1 adds round toward zero (CONTROL bit 1 of the quad node) to the
spine's normalizer as an ECO on release 1.0's routed quad
(``build/dpe_quad/6_final.odb`` of that release). The plan,
``doc/eco_rounding.rst``, the patches in ``eco/rounding/`` and the ECO's
flow stand at the commit tagged ``release-1.1``; release 1.2 builds the same
function from the RTL. This is the record of how the edit was made and what
it gave. Figures name their run: ``eco-a`` to ``eco-f`` are the ECO
script's own runs in a scratch folder, ``rounding-1`` and ``rounding-2`` are
sign-off runs of ``signoff/dpe_quad_rounding.toml`` on the main build.

The netlist edit
----------------

The patch logic is ``flow/dpe_quad_rounding/rounding_patch.sv``, synthesized
alone against ``rounding_patch.sdc`` and added cell by cell by
``flow/dpe_quad_rounding/eco.tcl``. It reads only register nets of the
routed quad, so it needs no name that synthesis made up.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Where
   * - guard-bit cut (``first_field[s][3]`` input, 16 slots)
     - 20
     - beside each guard register
   * - mode registers ``first_truncate[t]`` (scan flops, 4 tiles)
     - 4
     - beside ``first_format[t]``, on its gated clock, after it in its chain
   * - overflow without the rounding carry, saturation
     - 370
     - between the first-stage registers of each tile
   * - value register inputs (OR on bits 22:0, AND on bit 23, 16 slots)
     - 384
     - beside each value register
   * - buffers from repair (slew, long mode wire, setup)
     - 219
     - on the new nets only
   * - total logic cells added
     - 997
     -

Every cell of the start keeps its place, master and orientation (the ECO
holds them FIRM through legalization and repair and ``dont_touch`` against
resizing). Fill came out for placement; 3,505 fill cells of the start whose
sites the new cells took stay out, the others went back under their own
names, and 451 new fill cells close the gaps beside the new cells. The
script stops if a fill cell of the start is gone without a new cell on its
sites.

Timing
------

.. list-table:: Worst slack, ps (flow's extraction, eco-f; sign-off in rounding-2)
   :header-rows: 1

   * - Corner, mode
     - Release 1.0
     - After the ECO
   * - SS func, setup
     - +39.7 (sign-off +47.9)
     - +23.0 (sign-off +29.1)
   * - FF func, hold
     - +17.1 (sign-off +16.6)
     - +17.6 (sign-off +16.6)

The mode bit's path from ``control[1]`` in the quad node to the guard-bit
inputs and mode registers, about 250 um, is an ordinary single-cycle path.
Its worst slack at SS is +341.7 ps (eco-f, ``reports/eco_mode_path.txt``).
The worst path after the ECO is a value register input behind the new OR
gate.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and change
   * - eco-a
     - setup -631 ps
     - The mode was read at the second stage, straight from ``control[1]``
       250 um away, through a gate on the guard bit's output. The mode moved
       into the first stage, with a register for each slot.
   * - eco-b
     - setup -159 ps
     - The gate on the guard register's output added its delay to the
       rounding path. The guard bit is now cut at the register's input, on
       the first stage's path, which has 95 ps or more.
   * - eco-c
     - setup -104 ps
     - The OR gates at the value registers started at the mean place of
       their nets, which the saturation net pulls to the slot's centre, and
       were legalized up to 80 um from their registers. They now start on
       their register.
   * - eco-d
     - setup -42 ps
     - The overflow logic drove long nets with small cells; the router's
       repair on new cells only mended it (+5.0 ps at a margin of 0, +23.0
       ps at 20 ps).
   * - rounding-1
     - equiv: 384 registers differ
     - The patched RTL judged the toward-zero overflow with the rounding
       carry, which a guard bit of 1 under toward zero gives in a register
       state that no input reaches. The RTL now uses the patch's expression.
       This is the equivalence check failing on a real difference between
       patch and RTL.
   * - rounding-1
     - parasitics: 20 nets partial
     - The mode registers were named without the escapes that the database
       keeps in register names, so the DEF wrote them as bus bits and
       sign-off lost the pins of their 20 nets. They now take the format
       register's name with ``first_truncate`` in place of
       ``first_format``.
   * - rounding-1
     - frozen: ``FILLER_*`` matches no change
     - Sign-off does not count fill in the frozen comparison, so the entry
       went.

Sign-off
--------

rounding-2, on the main build of 64e62e0, passed every check that could
run there and failed two that could not: ``levels``, because that build
held no sign-off run of the tile, and ``record``, because
``runs/signoff.csv`` had no row of the ECO yet. Its lines:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail dpe_tile: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table:: Frozen figures and the ECO's goals (rounding-2)
   :header-rows: 1

   * - Figure
     - Goal, from the estimate
     - Result
   * - cells_moved
     - 0
     - 0
   * - cells_removed, cells_resized
     - (kept by placement)
     - 0, 0
   * - cells_added
     - at most 3,500
     - 997
   * - nets_rerouted
     - at most 3,000
     - 1,813

Sign-off counts no fill in the frozen comparison, so ``cells_added`` is the
logic alone: the 997 of the table above. The clock tree keeps its cells,
places and sinks but for the four mode registers, which the configuration
names under ``except``.

The record run (rounding-record, 8287bed) gave SIGNOFF PASS with
``--record`` and the same figures, with the tile's own run in the build:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS dpe_quad_rounding: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks on the ECO'd quad (same build): scan shift through
all 40 chains clean with 25,325 flops and none outside a chain, the reset
simulation with no unknown control output, SLVT 7.1% of the spine's cells,
hold buffers 5.72% of its cell area, flat setup +22.9 ps at SS (spine),
insertion 358.3 ps and skew 46.7 ps at SS, and idle power 1.5% of full load.

The ECO's layout is drawn alone in ``doc/images/dpe_quad_rounding_eco.png``:
its cells sit in the spine's north half and north bar, beside the first-stage
registers and the value registers. The mode bit's wire from the quad node
keeps the name of the register's net, and its buffers the router's names,
so neither is drawn.

Release 1.1's build (release-1.1, ``make signoff SIGNOFF_FLAGS=--release``
in a clean clone of 8287bed) rebuilt the ECO from release 1.0's routed quad
and gave the same figures:

.. code-block:: text

   SIGNOFF PASS dpe_quad_rounding: 31 passed; not applicable: antenna, rebuilt, faults
