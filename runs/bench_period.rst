Bench at 0.833 ns and 0.938 ns
==============================

The bench, the model and their self-test are locked after release 1.2, and
release 2.0 runs them at ``+period_ns=0.833``. Sign-off's bench check at that
period failed the ``reset_limits`` run, and this record covers the fix and
the runs of every bench at both periods.

Failure
-------

With the bench of commit 2512e2e the run stopped in its sweep of ring reset
releases:

.. code-block:: text

   NOTE ring_rst_n released 4.400 ns from ring_clk edge 3428, 0.167 ns after a clk edge
   %Error: verilated_timing.cpp:76: Encountered process that should've been resumed
   at an earlier simulation time. Missed a time slot?

The bench runs at 1 ns / 1 ps. Its clock waited half a period twice, and at
0.833 ns each half of 416.5 ps rounds to 417 ps, so ``clk`` ran at 834 ps.
The core release sweep placed ``rst_n`` at ``(E - 0.5) * 0.833 ns`` plus its
offset, an edge count times the asked period, which falls behind the real
edge E by 1 ps a cycle. After twelve core resets and sixteen ring resets E
is about 42,600, so the first release time lay about 42 ns in the past. The same
arithmetic aimed the mode sweep's CONTROL writes and printed the ring
release phases, so at 0.833 ns those phases were not the ones stated (the
first CONTROL write, aimed at 1 ps ahead of a ``clk`` edge, was taken 498
ps ahead of it). All other runs passed, and at 0.938 ns, where the halves
are whole picoseconds, every run passed.

Fix
---

Commit 9b8fc78 keeps the 1 ps precision of the design file and sign-off
and holds the period in whole picoseconds. An odd period gets a low phase 1
ps longer than its high phase (416 ps high and 417 ps low at 0.833 ns), so
the clock runs at exactly the period asked for. The clock process records
each edge's time and raises an event, and every event tied to an edge is
placed from that record:

* a core release at an offset from edge E waits for E (or for E - 1 and
  then a period less the offset) and checks that the release landed at
  the offset it aimed at,
* a ring release waits for its ``ring_clk`` edge in the same way, and its
  ``clk`` phase is measured from the last recorded ``clk`` edge,
* the mode sweep picks the ring cycle from the recorded edges of both
  clocks and checks the lead that the CONTROL data beat actually got,
* the core resets of the crossing sweep wait the node's ring hops in ring
  cycles, where they used 11 ``clk`` cycles a hop (the ratio at 0.938 ns).

Where a ``ring_clk`` edge falls on a ``clk`` edge, which happens once in 833
ring cycles at 0.833 ns and never at 0.938 ns, a CONTROL write taken there
may count either ``clk`` edge as edge 1, and the bench widens its mode
window by one edge. No CONTROL write of these runs was taken on such an
edge.

The simulator gives zero for ``$realtime`` multiplied by a constant, so the
bench copies the time into a variable before it scales it to picoseconds.
The first build of the fix took every time as whole nanoseconds until that
was found.

Runs
----

Sign-off ran the bench from scratch copies of commit 9b8fc78, one with the
design file's ``clk`` at 0.833 ns (period and target), one as committed::

    mkdir repo_833 && git -C /work/main archive 9b8fc78 | tar -x -C repo_833
    # design.json: clk period_ns and target_ns 0.833
    cd repo_833 && signoff run signoff/dpe_quad.toml --only bench -j 2 \
        --out /var/cache/tupiza/bench/signoff_bench_833
    cd repo_938 && signoff run signoff/dpe_quad.toml --only bench -j 2 \
        --out /var/cache/tupiza/bench/signoff_bench_938

.. code-block:: text

   PASS  bench        16 of 16 items passed, 167 s
   clock/clk: period_ns is 0.833; the runs applied 0.833 ns
   figures: bench_columns_per_kcycle=1000 bench_full_start_ns=539 bench_full_end_ns=3037
            bench_idle_start_ns=3076 bench_idle_end_ns=3909 bench_latency_cycles=14

   PASS  bench        16 of 16 items passed, 171 s
   clock/clk: period_ns is 0.938; the runs applied 0.938 ns
   figures: bench_columns_per_kcycle=1000 bench_full_start_ns=597 bench_full_end_ns=3411
            bench_idle_start_ns=3454 bench_idle_end_ns=4392 bench_latency_cycles=14

Commit cc6b6de later changed one comment of the bench and nothing else.

The two probe benches are not run by the bench check, so they were built
with the simulator's own command (``tb/bench.f`` plus the probe files, as
the test plan's Running section says) and run with the twelve plusargs at
both periods. All 48 runs printed BENCH PASS. The model self-test passes
its 284 checks.

.. list-table::
   :header-rows: 1

   * - Bench
     - 0.938 ns before
     - 0.833 ns before
     - 0.938 ns after
     - 0.833 ns after
   * - ``dpe_quad_tb``, 12 runs
     - 12 pass
     - 11 pass, ``reset_limits`` aborts
     - 12 pass
     - 12 pass
   * - ``dpe_quad_probe_tb``, 12 runs
     - not run
     - not run
     - 12 pass
     - 12 pass
   * - ``dpe_tile_probe_tb``, 12 runs
     - not run
     - not run
     - 12 pass
     - 12 pass
   * - mean ``clk`` edge spacing
     - 938 ps
     - 834 ps (two rounded halves, not printed)
     - 938.000 ps
     - 833.000 ps
   * - simulation of the 12 runs (rtl_simulation_s)
     - not measured
     - not measured
     - 2.37 s
     - 2.30 s

Phases reached
--------------

The lines below are from the sign-off runs' logs (``ring`` and
``reset_limits``).

Mode sweep, lead of the CONTROL data beat's ``ring_clk`` edge over edge 1,
in ps, for the ten writes that switch the mode. Every switch fell between
the columns accepted at edges -9 and -8 at both periods (12 switches with
the two dropped-write tests).

.. list-table::
   :header-rows: 1

   * - Period
     - Leads
   * - 0.938 ns
     - 1, 81, 177, 273, 385, 481, 577, 673, 785, 935
   * - 0.833 ns
     - 3, 96, 197, 298, 399, 496, 597, 698, 799, 832

The six writes of the held value took their data beats 1, 479 and 935 ps
ahead of a ``clk`` edge at 0.938 ns and 4 and 2, 497 and 499, and 830 and
832 ps ahead at 0.833 ns, and no column left the held mode.

Core release sweep. Each release was measured against its edge E from the
recorded edge time and landed exactly at its offset: -60 to 60 ps in 5 ps
steps and -200 and 200 ps, at both periods. At both periods the releases at
or before E took E as edge 1 and those after it took E + 1 (14 and 13).

Ring release sweep, offset from the ``ring_clk`` edge in ps, and the phase
after the last ``clk`` edge in ps:

.. list-table::
   :header-rows: 1

   * - Offset
     - 3100
     - -2700
     - 600
     - -400
     - 200
     - -120
     - 40
     - -30
     - 10
     - -4
     - 0
     - 2
     - -1
     - 1300
     - -1900
     - 4400
   * - 0.938 ns
     - 457
     - 217
     - 31
     - 537
     - 783
     - 395
     - 519
     - 699
     - 687
     - 303
     - 573
     - 507
     - 150
     - 763
     - 325
     - 627
   * - 0.833 ns
     - 393
     - 111
     - 583
     - 95
     - 362
     - 562
     - 385
     - 831
     - 546
     - 211
     - 719
     - 408
     - 72
     - 223
     - 30
     - 178

The crossing sweep's core resets fell from 2.49 clk cycles before to 41.35
after the ring edge at which the node took the write's data beat at 0.938
ns, and from 2.41 before to 41.09 after at 0.833 ns. Of the writes at the
end of the clear, 44 were taken and 16 dropped at 0.938 ns, 46 and 14 at
0.833 ns, and 12 of the 16 writes that a ring reset met took effect at both
periods.

Not checked
-----------

* The gate-level runs and the four-state simulator were not run at 0.833
  ns. Neither was sign-off's coverage check.
* No CONTROL write met a ``clk`` edge with its ``ring_clk`` edge, so the
  widened window has not been exercised.
* At 0.938 ns the clock and every sweep phase are the same as before the
  fix, but the crossing sweep's resets moved by up to one cycle, because
  they now wait ring cycles for the node's hops.
