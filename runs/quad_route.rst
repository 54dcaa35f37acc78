Quad routing and clock balance
==============================

North bar
---------

The 640 result bits cross the north bar to its pins. With a bar of 45 rows
(qgrt-1) global routing overflowed at the bar's corners beside the tiles.
qgrt-5 routed without overflow with adjustments of 0.15 on M4 and M6, but in
later runs M4 kept one track of overflow beside the north-east tile's corner,
where the supply vias of an M5 strap pair take tracks. A bar of 55 rows with
0.15 on M3, M5 and M6 and 0.10 on M4 (qfinal-1 onwards) routes without
overflow. Widening the spine from 36 to 38 um
(qgrt-7) did not move the crowded spot north of the centre and cost setup. A
bar of 60 rows put the die edge off the M5 track grid and left 78 wire ends
9 nm outside the die.

Tile placement on the track grid
--------------------------------

Tiles placed at exact coordinates left 1,721 tile pins off the routing tracks
(qroute-1). Placing each tile on the track grid moves it by 6 to 126 nm and
routes clean.

Clock
-----

The trunk is placed by hand: a root buffer by the clock pin, a buffer at the
spine centre and one level with each tile pair, with the spine's sinks on a
tree of their own. A short delay line at the root of the earlier side lines up
the tiles' latest register, taken from the tile views' latency, with the
spine's latest, once at the tree and again on the extracted wires. A flat run
of both netlists with each level's parasitics gave:

.. code-block:: text

   slow: latency 261.31 (u_tile_se metadata SRAM clk) .. 362.89 (u_tile_nw register), spread 101.6 ps
   fast: 178.81 .. 239.82 (61.0 ps); flat setup +30.7 ps, hold +18.8 (SS) / +5.8 (FF)

The registers alone span about 288 to 363 ps at SS. The SRAM pins are clocked
about 25 ps early by design and sit under the early derate, which takes the
spread to 101.6 ps, just over the 100 ps skew target. That run was a scratch
script; the project's flat skew report is the figure of record.

Hold buffers
------------

With a hold margin of 10 ps the quad's hold buffers came close to the 10%
limit of standard-cell area, so the quad repairs hold with a margin of 5 ps.
The project's hold-buffer script gives the share of record.
