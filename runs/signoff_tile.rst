Tile sign-off
=============

The first whole run of ``signoff run signoff/dpe_tile.toml`` (tile build of
the working tree committed as ecf1481, before that commit's RTL change)
passed 27 checks and failed two:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 582 s
     fail synth/test=workload: fails from seed1, seed2, seed3: %Error: quad_stream_buffer.sv:81: Assertion failed
     in dpe_quad_tb.dut.u_stream_buffer.bubble_slot_is_empty
   ERROR record       0 of 1 items passed, 0 s
     error run: runs/signoff.csv has no row for dpe_tile: run once with --record, and commit it

Gate-level simulation starts from random states. The spine's assertions were
disabled only while the synchronized reset read 1 or unknown, so at time 0 a
random 0 on it let ``bubble_slot_is_empty`` judge registers that no reset had
reached. The ``all ones`` start passed for that reason. ``check_arm`` now arms
each module's assertions after four edges of its reset (ecf1481), and only
assertions read it, so the tile's netlist did not change (25,858 cells).
``--only gatesim`` then passed 22 of 22.

The second whole run, with ``--record``, gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +38.96 ps
   * - hold slack, FF
     - +12.82 ps
   * - clock latency (mean), skew, slew
     - 198.9 ps, 26.7 ps, 41.4 ps
   * - static drop
     - 0.40% (2.8 mV), limit 1%
   * - power on the workload window
     - 59.0 mW (38.2 mW SRAMs, estimate)
   * - mutants caught, all and control
     - 93.3%, 95%
   * - coverage, lines and branches
     - 100%, 100%
   * - router markers, DRC outside the stock rules
     - 0, 0
