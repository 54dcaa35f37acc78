Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` ran in a fresh clone of commit 37cd726 with an
empty build folder: synthesis, layout and views of both levels, the hand-off
views, ``signoff run`` on the tile and then the quad, then ``make checks``.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dpe_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dpe_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels rebuilt to the figures that ``runs/signoff.csv`` holds from the
earlier ``--record`` runs, so the flow repeats from committed files. The
own checks then passed with the figures the README lists (flat insertion at
most 364.6 ps, skew 61.8 ps, flat setup +13.5 ps and hold +6.1 ps, hold
buffers 2.54% and 9.21%, SLVT 5.4%, tile utilization 55.7%, idle power 1.3%
of full load). The whole run took 44.5 minutes on 8 threads.
