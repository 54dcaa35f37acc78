Release 2.3
===========

Release 2.3 renews the ring-side copies of CONTROL and SCRATCH from the
write value that the ring side holds, in every ring node, and keeps release
2.2's STATUS drop bits. Both changes are made as one metal-only fix of
release 2.1's layouts (commit fa8c54d), which replaces release 2.2's fix.
The cells, their places, the clock tree, the pins, the outlines and every
base layer stay as release 2.1 made them, and so do V4 and every layer
above. Flow figures are setup at SS and hold at FF on the routed layout.
All runs are on 4 or 8 threads.

Runs
----

* fix23-a: both levels' fixes with the copy query added. The tile
  finished, the quad's copy query stopped.
* fix23-b: fix23-a with the stub of a net wired above M4 cut, and the
  scratch route reading the trimmed DEF.
* record-tile-a: ``signoff run --record`` on ``dpe_tile_status``.
* record-quad-a: ``signoff run --record`` on ``dpe_quad_status``, stopped
  after its electrical check failed.
* fix23-c: the quad's fix with the far OAI22s buffered in the near cluster.
* record-2.3: record-tile-a with its crossing check run again
  (``--only crossings``) after the waiver was removed, and ``signoff run
  --record`` on ``dpe_quad_status`` on fix23-c.
* copy-a: the copy test on the fixed sources and on release 2.2's.
* checks-2.3: the hand-off set and every own check on the fixed layouts of
  fix23-b (tile) and fix23-c (quad) (``make handoff-status checks-status``).
* release-2.3: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
  fresh clone.

The change
----------

In releases 2.1 and 2.2 each copy flop loaded its core-side register at
every ``ring_clk`` edge while the synchronized acknowledge was high. That
lasts two ring edges past the handshake, and a core reset clears the
core-side registers at the fourth ``clk`` edge after ``rst_n`` falls, which
can fall inside the sampling window of such an edge. The patched RTL
(``eco/copy/rtl.patch``) loads the copy of the register written from
``write_value``, picked by ``select``, while the acknowledge is seen, and
clears it while the synchronized core reset is seen. ``write_value`` and
``select`` are ring-side registers that no write can change while the
crossing is busy.

Synthesis built both levels' copy registers alike: each has an AO32 on its
D pin, ``core & (reset | acknowledge) & ~reset | copy & ~(reset |
acknowledge)``, with the core-side value through an inverter from the
register's QN. The copy query (``flow/copy_query.py``) computes each pin's
function over six registers (the two synchronizers, ``select``, the
core-side register, the write value bit and the copy), and the function
that the pin must have with the acknowledge narrowed to this register's
writes and the core-side value replaced by the write value. A pin whose
function changes moves to a net with the new one: the write value's
inverter output, or one of the recipe's enables. The query then evaluates
each edited AO32 against the patched next state:

.. code-block:: text

   tile  copy registers at (120.3, 115.8) um, nearest spare cluster 11 at 9.3 um
   tile  copy query: 48 pins move, 4 spares
   quad  copy registers at (139.7, 105.9) um, nearest spare cluster 1 at 5.5 um
   quad  copy query: 48 pins move, 6 spares
   u_ring_node.control_copy[0]$_DFFE_PP_: edited next state equal to the patched one over 6 registers

The STATUS part is release 2.2's query and recipe, run first, and the copy
query takes the spares that it leaves.

A stub cut above M4
-------------------

In fix23-a the quad's copy query stopped::

   copy query: FAIL net7348 loses a load and is wired above M4

``net7348`` is a load buffer's output that carries CONTROL bit 1 of node 0
(``toward_zero``) to the AO32 of ``control_copy[1]`` and to the core-side
register's own AO32, from 52 um away, partly on M5. A net that loses a load
is routed again, which would change V4 and M5. Such a net now keeps its
wire and loses only the stub to the pin that it lost:
``flow/status_trim.py`` reads the net's wiring from the edited DEF, splits
it at every junction, walks back from the lost pin to the first junction or
kept pin, checks that the cut lies below V4 and that every end left sits on
a kept pin, and writes the net again. The scratch route reads that DEF
(fix23-b)::

   status trim: net7348: 7 pieces cut at _16668_/A1

Slew on the spine's enables
---------------------------

Record-tile-a passed every check but crossings, which failed the waiver
that no crossing matched any more::

   FAIL  crossings    8 of 9 items passed
   fail qualified/u_ring_node.control: u_ring_node.control, u_ring_node.scratch, u_ring_node.control_copy, u_ring_node.scratch_copy: matches no crossing that an earlier entry has not taken

The waiver was removed from both fixed configurations, and the crossing
check passes without it on both.

Record-quad-a failed the slew check at SS::

   fail slew/func/SS: 18 pins over; worst _16665_/A2 0.328 ns (at most 0.32), _16661_/A2 0.328 ns (at most 0.32)

The spine's nearest cluster has no OAI22 left after the STATUS gates, so
each enable came from an OAI22x1 of cluster 11, 56 um away, driving eight
AO32 pins and an inverter. In fix23-c each OAI22 drives one buffer of
cluster 1, which drives the eight pins, and an XOR2 of cluster 1 with one
input high makes the inverted enable. The electrical check then passed.

Figures
-------

The fixed levels against release 2.2's, at sign-off (record-2.3 against
record-2.2) and in the own checks (checks-2.3 against checks-2.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - Tile setup at SS, hold (sign-off)
     - +32.4 ps, +13.2 ps
     - +32.4 ps, +13.2 ps
   * - Quad setup at SS, hold (sign-off)
     - +27.7 ps, +15.7 ps
     - +26.6 ps, +15.7 ps
   * - Flat setup at SS, hold at FF
     - +26.5 ps, +12.5 ps
     - +27.3 ps, +12.5 ps
   * - Flat at 938 ps
     - +131.5 ps, +12.5 ps
     - +132.3 ps, +12.5 ps
   * - Insertion, skew
     - 360.6 ps, 45.5 ps
     - 360.6 ps, 45.5 ps
   * - Spares used, tile and spine
     - 12, 16 and a tie cell
     - 16, 22 and a tie cell
   * - Nets rerouted against release 2.1, tile and quad
     - 26, 33
     - 61, 70 (one of them a stub cut)
   * - Patched RTL as synthesized, tile and spine
     - 26,147 and 14,628 cells
     - 26,028 and 14,558 cells

The quad's worst setup path is the same in both, from ``load_valid`` to
``u_load_steer.in_record``, whose input delay counts from the registers'
mean clock arrival; its +26.6 ps is release 2.1's figure. The flat setup is
back at release 2.1's +27.3 ps. Hold buffers (1.79%, 5.13%), SLVT (15.8%,
7.9%, 14.5%), idle power (1.8%), IR drop (0.49%, 1.55%), utilization and
the spare distances are release 2.2's.

In checks-2.3 every own check passed on the fixed layouts
(``CHECKS PASS on the fixed layouts``), among them the copy test (copy-a)::

   FIGURE ring copy: 122 writes, 61 offsets, 0 faults
   RING COPY PASS

Not run: ``make tile-equivalence-final`` on the fixed tile, which stopped
on release 2.1's and 2.2's routed tiles for a reason that the fix does not
touch. The scratch route's own faults (157 in the tile, 175 in the quad)
were set aside by rule, as in release 2.2.

Release run
-----------

Release-2.3 (``runs/release.rst``) rebuilt release 2.1 and the fix from a
fresh clone of efbd770, passed the digest, layer and net comparisons and
signed off all four levels with ``--release``. Its fixed DEFs are the same,
byte for byte, as those that record-2.3 and checks-2.3 read. It was stopped
in the hand-off set of the fixed levels to land within the session, so the
fixed levels' own checks rest on checks-2.3.
