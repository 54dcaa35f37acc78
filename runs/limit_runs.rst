Limit runs on the frozen RTL
============================

Two limits that the interface and the specification state had no run in
release 1.0's bench (test plan, not covered): a release of ``rst_n`` inside
its synchronizer's window, and the least spacing of ring writes to one node.
The tests went into the round-toward-zero ECO's bench patch, since release
1.0's bench is frozen, and were run once against the frozen RTL to see
whether release 1.0 meets them. It does. Neither found a fault, so no fix was
needed in the spine or the tiles.

What was run
------------

* ``reset_limits`` ends with 27 core resets of at least two cycles, released
  at chosen times against one ``clk`` edge E: from 60 ps before to 60 ps
  after it in 5 ps steps, and 200 ps before and after. A column and a header
  wait on the pins from the first cycle after each release. A release more
  than 50 ps before E must take E as edge 1, one more than 50 ps after it
  E + 1, and one within 50 ps either. In every case ``stream_ready`` and
  ``load_ready`` must rise together from edge 262 counted from that edge 1,
  and the column and the header must be accepted at edge 263.
* ``ring_reset`` starts with two SCRATCH writes to each node whose headers
  enter ``ring_in`` five, six and seven ring cycles apart, while columns
  stream, and a read whose data beat follows the second write's data beat
  by four cycles. At five cycles the second write must be dropped with
  STATUS bit 0 and SCRATCH must keep the first value. At six and seven both
  writes must be taken and STATUS must read 0. The read must return the last
  value taken.

Both runs keep every check of their release 1.0 form. The copy held
``rtl/`` of release 1.0 without ``eco/rounding/rtl.patch``, and ``model/`` and
``tb/`` with ``eco/rounding/model.patch`` and ``eco/rounding/tb.patch``
applied (the bench patch of commit d3c7e8c). Neither run contains a
toward-zero test, and the one CONTROL write to node 0 in ``reset_limits``
that sets bit 1 meets a core reset, where the bench allows either mode::

    mkdir -p limits && cp -r rtl model tb limits/ && cd limits
    patch -p1 < ../eco/rounding/model.patch
    patch -p1 < ../eco/rounding/tb.patch
    verilator --binary --timing -Wno-fatal --top-module dpe_quad_tb \
        -f tb/bench.f -o dpe_quad_tb --Mdir obj
    obj/dpe_quad_tb +test=reset_limits +period_ns=0.938
    obj/dpe_quad_tb +test=ring_reset +period_ns=0.938

The probe bench (``tb/dpe_quad_probe_tb.sv`` added, top
``dpe_quad_probe_tb``) ran the same two runs, and the four-state simulator
(``tools/README.rst``) ran both on ``dpe_quad_tb`` to look for unknowns on
the ports around the releases.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Simulated
     - Result
   * - ``reset_limits``
     - ``dpe_quad_tb``, two-state
     - 43 us
     - BENCH PASS, 0 errors
   * - ``reset_limits``
     - ``dpe_quad_probe_tb``, two-state
     - 43 us
     - BENCH PASS, 0 errors, 95 SRAM image checks, no idle edge passed a
       root gate
   * - ``reset_limits``
     - ``dpe_quad_tb``, four-state
     - 43 us
     - BENCH PASS, 0 errors
   * - ``ring_reset``
     - ``dpe_quad_tb``, two-state
     - 16 us
     - BENCH PASS, 0 errors
   * - ``ring_reset``
     - ``dpe_quad_probe_tb``, two-state
     - 16 us
     - BENCH PASS, 0 errors
   * - ``ring_reset``
     - ``dpe_quad_tb``, four-state
     - 16 us
     - BENCH PASS, 0 errors

The releases of ``rst_n`` split at the edge itself, in both simulators:

.. code-block:: text

   NOTE rst_n released -0.005 ns from clk edge 41384, taken as edge 1 by edge 41384
   NOTE rst_n released 0.000 ns from clk edge 41669, taken as edge 1 by edge 41669
   NOTE rst_n released 0.005 ns from clk edge 41954, taken as edge 1 by edge 41955
   NOTE rst_n releases across a clk edge: 14 taken at that edge, 13 at the next

.. list-table::
   :header-rows: 1

   * - Release against edge E
     - Edge 1
     - Ports ready, first column and header
   * - 200 ps, 60 to 5 ps before, and at E (14 releases)
     - E
     - edge 262, accepted at edge 263
   * - 5 to 60 ps after, and 200 ps after (13 releases)
     - E + 1
     - edge 262, accepted at edge 263

The ring's spacing held at all five nodes:

.. list-table::
   :header-rows: 1

   * - Headers apart
     - STATUS after
     - SCRATCH and the read four cycles behind
   * - 5 ring cycles
     - ``0x01`` at every node
     - first value at every node
   * - 6 ring cycles
     - ``0x00`` at every node
     - second value at every node
   * - 7 ring cycles
     - ``0x00`` at every node
     - second value at every node

What these runs do not show
---------------------------

* The simulators have no setup or hold window, so a release exactly at the
  edge is taken there and one 5 ps after it at the next edge. The runs show
  that the logic behind the synchronizer gives one of the two allowed
  outcomes wherever the release falls, not how the synchronizer's flops
  behave inside the window. No X appears in the four-state run because its
  flops never go unknown on a late input.
* The spacing runs write SCRATCH. Node 0's CONTROL at five cycles is run in
  the ECO's ``ring`` run, which needs the ECO's RTL. A read closer than four
  cycles behind a write, which may return either value, is not run.
