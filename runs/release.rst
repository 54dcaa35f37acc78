Release build
=============

Release 1.1
-----------

Run release-1.1 was ``make signoff`` in a fresh clone of commit 8287bed with
an empty build folder, on 8 threads, in one go:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   make signoff exit 0 after 9377 s

It built the tile, release 1.0's quad and the round-toward-zero ECO on it,
the hand-off set of all three (49 files in the manifest, with the ECO'd
quad's views in ``dpe_quad_rounding/``) with the flat timing and power
checks of both quads, then ran the sign-off command on each configuration
and the other own checks on both quads. Every sign-off figure of the tile
and of release 1.0's quad came out as in release-1, to the last digit. The
own power check now reads 60.9 mW of SRAM power in the quad where release-1
read 59.9 mW, because it counts the SRAMs' read data nets since aad142b
(``sram_power.rst``).

.. code-block:: text

   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dpe_quad_rounding: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Own checks (release-1.1)
   :header-rows: 1

   * - Check
     - dpe_quad (1.0)
     - dpe_quad_rounding (1.1)
   * - Flat setup at SS, hold at FF
     - +33.5 ps, +15.0 ps
     - +22.9 ps, +15.0 ps
   * - Insertion (max), skew at SS
     - 358.2 ps, 46.7 ps
     - 358.3 ps, 46.7 ps
   * - Hold buffers, spine
     - 5.90%
     - 5.72%
   * - SLVT, spine and all levels
     - 5.4%, 7.0%
     - 7.1%, 7.3%
   * - Power, full load: cells, SRAMs; idle over full
     - 97.3 mW, 60.9 mW; 1.5%
     - 97.7 mW, 60.9 mW; 1.5%
   * - Scan shift, flops in chains (outside)
     - 25,321 (0), clean
     - 25,325 (0), clean
   * - Reset with unknown inputs
     - pass
     - pass
   * - Plain SDC against the committed, func and shift
     - agree
     - agree

The tile's own checks (utilization 52.9% at the floorplan, 56.2% routed;
hold buffers 2.45%; SLVT 7.3%; scan shift of its 8 chains) passed in both
runs of the checks. At this release the mutant figures count the main bench
alone: 93.3% / 95.0% (tile), 96.7% / 95.0% (both quads).

Release 1.0
-----------

The release build ran in a fresh clone of commit 0609103 with an empty build
folder, on 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"

Synthesis, layout and views of both levels and the hand-off set (with the
flat timing and power checks) took 45 minutes and passed. The sign-off
command then refused the two flags in one run:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the sign-off runs and the remaining own checks were made by hand in the
same clone, with the commands of ``make signoff``'s recipe. Before them the
clone was brought to d15e4fd, whose changes after 0609103 touch only
documents, records, comments of the Makefile and the project's utilization
check (which now judges the floorplan figure and reports the routed one);
make found every layout stage up to date.

.. code-block:: text

   signoff run signoff/dpe_tile.toml -j 8 --record
   signoff run signoff/dpe_quad.toml -j 8 --record
   signoff run signoff/dpe_tile.toml -j 6 --release --out build/signoff/dpe_tile_release
   signoff run signoff/dpe_quad.toml -j 12 --release --out build/signoff/dpe_quad_release
   make check-slvt check-hold-buffers check-utilization check-reset-x check-scan-shift

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpe_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (--record, 920 s)
   SIGNOFF PASS dpe_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (--record, 1,610 s)
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (--release, 1,243 s)
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (--release, 1,107 s)

The record runs of the quad and the release run of the tile ran side by
side. The own checks run by hand all passed: SLVT, hold buffers,
utilization, reset with unknown inputs, scan chains and scan shift.

``runs/signoff.csv`` holds the figures of the two ``--record`` runs. The
release runs compared their figures with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dpe_tile
     - dpe_quad
     - Source
   * - Setup slack at SS / hold slack at FF
     - +36.1 / +14.2 ps
     - +47.9 / +16.6 ps
     - sign-off, record runs
   * - Static drop
     - 0.42%
     - 1.38% VDD, 1.11% VSS
     - sign-off ir
   * - Synthesized cells
     - 25,963
     - 14,555 (spine), 118,357 (all levels)
     - sign-off size
   * - Die area
     - 16,062 um2
     - 82,913 um2
     - sign-off goals
   * - Mutants, all / control (record runs)
     - 93.3% / 95.0%
     - 96.7% / 100%
     - sign-off mutants
   * - Mutants, all / control (release runs, main bench alone)
     - 93.3% / 95.0%
     - 96.7% / 95.0%
     - sign-off mutants
   * - Flat setup at SS / hold at FF
     -
     - +33.5 / +15.0 ps
     - flat timing script
   * - Insertion, latest sink / skew at SS
     -
     - 358.2 ps / 46.7 ps
     - flat timing script
   * - Hold buffers
     - 2.45%
     - 5.90%
     - hold buffer check
   * - SLVT share
     - 7.3%
     - 5.4% (spine), 7.0% (all levels)
     - SLVT check
   * - Utilization
     - 52.9% at the floorplan, 56.2% routed
     -
     - utilization check
   * - Idle over full-load standard-cell power
     -
     - 1.5% (1.43 of 97.1 mW, estimate)
     - power check
   * - Scan shift, reset with unknown inputs
     - 0 mismatches, 0 unknown samples
     - 0 mismatches, 0 unknown samples
     - scan and reset checks

Against the build of 1bc0dd9 (runs/signoff_clean.rst) the quad's setup went
from +21.6 to +47.9 ps and its hold from +5.9 to +16.6 ps, its hold buffers
from 9.21% to 5.90%, flat hold from +6.1 to +15.0 ps and flat setup from
+13.5 to +33.5 ps. The tile's setup went from +39.0 to +36.1 ps.

What was not run
----------------

* ``make checks`` as a whole: its flat timing and power checks ran once, in
  the hand-off recipe, and the others by hand as above.
* The release runs' mutant figures count the main bench alone. The probe
  bench, which kills the gate-enable and stray-lane mutants, runs as an extra
  bench in the record runs.
