Mutants on release 1.2's RTL
============================

Release 1.2 folds round toward zero into ``rtl/``, so the mutant check now
draws over the normalizer's mode logic together with the rest of the quad.
We ran it on the quad with the default draw and with seed 2, and on the
tile with the default draw, with the bench, model and probe benches of
commit 9b8fc78 (the period-independent bench with the saturation and
held-mode tests). Each run used a scratch copy of that commit::

    signoff run signoff/dpe_quad.toml --only mutants -j 4 --out .../mutants_quad_default
    signoff run signoff/dpe_quad.toml --only mutants -j 4 --seed 2 --out .../mutants_quad_seed2
    signoff run signoff/dpe_tile.toml --only mutants -j 4 --out .../mutants_tile_default

Results
-------

.. code-block:: text

   quad, default draw, 745 s
   PASS  mutants      2 of 2 items passed
     all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
     note: all: 96.7% by the design's own bench alone, which is what binds at a release
     note: survivor 6 (all): rtl/tile_ring_node.sv:91: '~core_reset_seen' stuck at 1,
           in the logic of u_tile_sw.u_ring_node.accept
     note: control: 95.0% by the design's own bench alone, which is what binds at a release

   quad, seed 2, 808 s
   PASS  mutants      2 of 2 items passed
     all: 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
     control: 100 % (at least 70), 20 of 20 caught (8 others proved equivalent)
     note: all: 93.3% by the design's own bench alone, which is what binds at a release
     note: survivor 29 (all): rtl/tile_loader.sv:275: bit 6 of a constant inverted in
           'head_data[16*offset[1:0] +: 16]', in the logic of u_tile_se.u_loader.lane_weight
     note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. code-block:: text

   tile, default draw, 477 s
   PASS  mutants      2 of 2 items passed
     all: 100 % (at least 85), 30 of 30 caught (4 others proved equivalent, 1 set aside)
     control: 100 % (at least 70), 20 of 20 caught (3 others proved equivalent, 1 set aside)
     note: all: 93.3% by the design's own bench alone, which is what binds at a release
     note: control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All modules
     - Control logic
     - By the main bench alone
     - Survivors
   * - quad, default, release 1.1 (patched RTL and bench)
     - 29 of 30
     - 20 of 20
     - 29 of 30, 19 of 20
     - ``~core_reset_seen`` in ``accept``
   * - quad, default, release 1.2
     - 29 of 30
     - 20 of 20
     - 29 of 30, 19 of 20
     - ``~core_reset_seen`` in ``accept``
   * - quad, seed 2, release 1.1 (patched RTL and bench)
     - 29 of 30
     - 20 of 20
     - 28 of 30, 20 of 20
     - the select constant in ``lane_weight``
   * - quad, seed 2, release 1.2
     - 29 of 30
     - 20 of 20
     - 28 of 30, 20 of 20
     - the select constant in ``lane_weight``
   * - tile, default, release 1.1 (run tilecfg-2)
     - 30 of 30
     - 20 of 20
     - 28 of 30, 19 of 20
     - none
   * - tile, default, release 1.2
     - 30 of 30
     - 20 of 20
     - 28 of 30, 19 of 20
     - none

What was done
-------------

Both quad survivors are release 1.0's, and the test plan (mutant survivors)
gives the argument for each. ``~core_reset_seen`` stuck at 1 only loads
registers that the core side never reads before the next accepted write
overwrites them. The inverted bit 6 in the ``lane_weight`` select gives an
index outside the beat, which the two-state simulator of the mutant check
wraps back onto the unmutated lanes, so no output changes in that check.
No test was added for them.

The mutants that only the probe benches catch are of the kinds known
before. In the quad these are ``lane_hit[5]`` stuck at 1 in the loader
(default draw, control) and the OR of the tile's gate enable terms stuck at
1 (seed 2). In the tile they are ``p_live`` of lane 8 stuck at 1 (the tile
probe bench's sum check, ``formats``), ``offset < taken`` stuck at 1 (the
weight image check, ``packing``) and ``gate_en`` stuck at 1 (the clock
gating check, control). At a release only the design's own bench counts,
and there every draw stays above the bars (85% and 70%). The tile's set
aside mutant in each group changes only a RAM's idle pins, unused reads or
word order, or scan mode, as the check's note says, and was redrawn.

Neither quad draw put a mutant in the saturation logic of the second
normalize stage. To see whether the new saturation folds test it, we altered
three copies of ``rtl/quad_normalize.sv`` by hand and ran the ``formats``
run of the bench of commit 9b8fc78 and of the bench before it (commit
2512e2e) at 0.938 ns:

.. list-table::
   :header-rows: 1

   * - Change in the second stage
     - Bench of 2512e2e
     - Bench of 9b8fc78
   * - ``~first_zero[s]`` left out of ``saturate``
     - fails, 179 errors (folds 0 and 3)
     - fails, 231 errors
   * - ``first_special[s] == 2'b00`` left out of ``saturate``
     - fails, 23 errors (folds 0 and 3)
     - fails, 66 errors, fold 29 among them
   * - ``exponent_truncated`` without ``first_carried``
     - passes
     - fails, 15 errors, all on fold 29

The first two were already caught by the hand-made columns of fold 0 and
the wide-range columns of fold 3 toward zero. The third needs a negative
power of two that overflows: without the lift an overflow of ``0xFF00`` by
``0x4000`` is judged below 255, so toward zero gives the infinity:

.. code-block:: text

   ERROR 4285.957 ns: column 2427 (edge 4555, fold 29) tile 0: it matches no version of the fold
       seen     mask 1111 slots b300000000 b27f800000 b17f7fffff b0ff800000
       version after write 28 (visible for writes done 28..29), toward zero:
                mask 1111 slots b300000000 b27f800000 b17f7fffff b0ff7fffff

Only the earlier bench misses it, so the saturation folds close a real gap.
The altered copies were scratch copies, and ``rtl/`` is unchanged.

Not run
-------

* The tile's check with seed 2.
* Coverage, which sign-off's full run checks.
