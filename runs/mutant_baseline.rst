Mutant baseline on the tool's reading of the RTL
================================================

The first run of ``signoff run signoff/dpe_quad.toml --only
lock,design,bench,mutants,coverage`` passed the bench and coverage but the
mutant check stopped before drawing any mutant:

.. code-block:: text

   ERROR mutants  0 of 1 items passed, 233 s
     error run: with no mutant on, run test=workload of dpe_quad_tb does not pass on the RTL as Yosys reads it:
     BENCH FAIL (12000 errors), after: ERROR 611.811 ns: column 0 (edge 638, fold 0) tile 0: it matches no
     version of the fold

Every result came back with the right values and masks but with column index
0 in its slots. The loader wrote a column's index into the open fold with a
part-select at a variable offset (``merged_indices[8*fold_segments[1:0] +: 8]``),
which that reading turned into a constant zero; synthesis and the simulator
read it as intended. The write is now an explicit compare for each of the four
segments, which every tool reads alike (commit 9752ce8).

The rerun drew its 50 mutants and passed in 416 s, with two survivors:

* ``tile_ring_node.sv``: ``~core_reset_seen`` stuck at 1 in ``accept``. During
  a core reset the request register is cleared with priority, so the accepted
  write only loads the held data registers, which nothing reads until the next
  accepted write overwrites them. We found no sequence that shows it at a port.
* ``tile_loader.sv``: ``lane_hit[5]`` stuck at 1 in one tile. Lane 5 of an open
  fold takes a stray weight while it is still unfilled; the right weight
  replaces it when the lane fills, and a fold that closes before lane 5 leaves
  it outside every segment, where the adder tree masks it. Two rules guard
  unused lanes (zero weights and segment masking), and we found no sequence
  that carries this mutant to a port.

Both are listed as survivors in the test plan with these reasons.
