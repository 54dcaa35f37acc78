Hand-off set (handoff-1)
========================

``make handoff`` now gives the chip team every view of both levels, the
constraints in plain SDC beside the committed ones, and the reports of the
project's own checks, with a manifest written last. The figures below come
from one run of it (handoff-1) on a copy of the build of commit 1bc0dd9: the
tile of that build and the quad of run qfinal-5, whose sign-off runs passed
(``signoff_tile.rst``, ``signoff_quad.rst``). They are to be taken again from
the final build, by the same commands.

Commands
--------

From a clean checkout, the first builds both levels and then the hand-off,
and the second shows the SDC comparison failing on a bad plain SDC:

.. code-block:: text

   make handoff
   make handoff-compare-fail

On a build whose layouts must stay as they are, each layout file is named to
make with ``-o``, so that no stage runs again (handoff-1 was run this way,
with ``BUILD`` pointing at the copy):

.. code-block:: text

   keep=""
   for file in dpe_tile/6_final.odb dpe_tile/6_final.gds dpe_tile/dpe_tile.lef \
       dpe_tile/dpe_tile_ss.lib dpe_tile/dpe_tile_tt.lib dpe_tile/dpe_tile_ff.lib \
       dpe_tile/reports/3_3_place.png dpe_tile/reports/6_final.png \
       dpe_quad/6_final.odb dpe_quad/6_final.gds dpe_quad/dpe_quad.lef \
       dpe_quad/dpe_quad_ss.lib dpe_quad/dpe_quad_tt.lib dpe_quad/dpe_quad_ff.lib \
       dpe_quad/reports/3_3_place.png dpe_quad/reports/6_final.png; do
     keep="$keep -o $BUILD/$file"; done
   make -j2 handoff BUILD=$BUILD $keep
   make handoff-compare-fail BUILD=$BUILD $keep

The run took 26 minutes with ``-j2``: about 7 for the plain SDCs and their
comparisons, 7 for flat timing at SS and FF side by side, and 12 for the
power check, with its three simulations of the workload. It ended with

.. code-block:: text

   REPORT .../handoff/reports/power.rpt
   POWER PASS
   hand-off: 31 files in .../handoff, listed in manifest.txt

A second run, from a fresh clone of commit 0c0397e on the same copy, passed
in 25 minutes with the same figures, so the set builds from committed files
alone.

Folder
------

.. list-table::
   :header-rows: 1

   * - Files
     - Written by
   * - ``dpe_tile/``, ``dpe_quad/``: ``LEVEL.gds``, ``LEVEL.lef``,
       ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, ``LEVEL.v``,
       ``LEVEL.spef``, ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the layout flow, copied and renamed by the hand-off rule; the SDCs are
       the committed ones
   * - ``LEVEL.func.plain.sdc``, ``LEVEL.shift.plain.sdc``
     - ``scripts/plain_sdc.tcl``
   * - ``reports/sdc_LEVEL.MODE.compare.txt``
     - ``scripts/compare_sdc``
   * - ``reports/flat_timing_SS.rpt``, ``reports/flat_timing_FF.rpt``
     - ``scripts/flat_timing.tcl``, in ``make check-flat-timing``
   * - ``reports/insertion_SS.rpt``, ``reports/insertion_FF.rpt``
     - the same script and run
   * - ``reports/power.rpt``
     - ``scripts/power_windows.tcl``, in ``make check-power``
   * - ``manifest.txt``
     - the hand-off rule, last: path, size in bytes and SHA-256 of every
       other file

The quad's LEF and its three timing views are in the set (``quad-abstract``
is a prerequisite of the rule).

Plain SDC
---------

``scripts/plain_sdc.tcl`` loads the routed netlist of a level, its SPEF and
the libraries of SS, TT and FF in one session, reads the committed SDC with
the tree marked as built, and writes the result with ``write_sdc``. We
checked what that gives:

* each port delay that the helper set keeps its ``-reference_pin``, so the
  budgets still count from the register nearest the mean arrival (for the
  quad's ``func`` mode, ``u_result_merge.result_data[220]$_SDFF_PP0_/CLK``
  on ``clk``). The script lists every reference pin with its arrival at each
  corner in the file's header;
* ``set_propagated_clock`` is written, which the committed SDC left to the
  helper;
* ``set_case_analysis``, the derates (also the SRAMs' 10% on their library
  cells), the exceptions with ``-ignore_clock_latency`` and the tile's clock
  drivers all come through;
* no level has a generated or a virtual clock. The script fails if one
  appears, since its written form has not been checked here;
* ``write_sdc`` writes no units, so the script puts ``set_units -time ps
  -capacitance fF`` under its first line.

Each plain SDC was then timed against the committed one on its level, at SS
and FF, by ``scripts/compare_sdc`` (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Result
   * - ``dpe_tile``, ``func``
     - 37.6742
     - 24.5840
     - 167.9253
     - 12.8801
     - PASS, equal to the last digit
   * - ``dpe_tile``, ``shift``
     - 462.3835
     - 24.5840
     - 710.4360
     - 12.8801
     - PASS
   * - ``dpe_quad``, ``func``
     - 13.5197
     - 19.2542
     - 209.7504
     - 6.0752
     - PASS
   * - ``dpe_quad``, ``shift``
     - 559.0802
     - 42.6810
     - 758.1912
     - 13.0605
     - PASS

``make handoff-compare-fail`` strips the reference pins from the quad's
plain ``func`` SDC, as a timer without ``-reference_pin`` would read it, and
the comparison fails as it must:

.. code-block:: text

   corner check       committed          plain
   SS     setup         13.5197      -227.3888
   FAIL setup slack at SS differs
   SS     hold          19.2542      -243.0823
   FAIL hold slack at SS differs
   FF     setup        209.7504        59.8353
   FAIL setup slack at FF differs
   FF     hold           6.0752      -183.1491
   FAIL hold slack at FF differs
   SDC COMPARE FAIL: .../plain_sdc/dpe_quad.func.unreferenced.sdc

Both sides of the comparison read their SDC in the same three-corner session.
Sign-off instead times each corner in a session of its own, where the helper
picks the register nearest that corner's mean, which can be another one. On
the quad's ``func`` mode, FF alone, the committed SDC gave a setup slack of
209.7574 ps against 209.7504 ps with the plain SDC (a port path), and the
other three figures were equal. The plain SDC is thus up to a few hundredths
of a ps from sign-off's reading at one corner. A per-corner plain SDC would
remove it, at the cost of one file a corner.

The slacks above use the flow's SPEF, the one in the hand-off. Sign-off
extracts its own and gave +39.0 ps (tile) and +21.6 ps (quad) of setup at SS
and +12.8 ps and +5.9 ps of hold at FF.

Reports
-------

Flat timing links the routed netlists of both levels with each level's SPEF
and times them with the quad's functional SDC. ``flat_timing_CORNER.rpt``
holds the worst setup and hold slack by endpoint region, then within each
region and into it from outside it, then the full worst path of each case,
clock path expanded:

.. code-block:: text

   paths                                   setup       hold      (SS)
   within spine                             13.5       19.3
   into spine from outside it              142.8      140.5
   within u_tile_sw                         37.7       36.2
   into u_tile_sw from outside it          123.8      143.4
   into u_tile_ne from outside it           55.3      217.2

   paths                                   setup       hold      (FF)
   within spine                            223.9        6.1
   into spine from outside it              455.9       63.6
   within u_tile_sw                        457.5       14.9
   into u_tile_sw from outside it          369.8       49.5

The worst setup (+13.5 ps at SS) and hold (+6.1 ps at FF) lie inside the
spine. Across the spine and the tiles the least margin is +55.3 ps of setup
at SS (into NE) and +49.5 ps of hold at FF (into SW).

``insertion_CORNER.rpt`` gives, for each tile, the spine and the whole quad,
the number of sinks and the early and late arrival (min, mean, max) of
``clk`` from the quad's pin, then each of the 20 SRAM clock pins:

.. code-block:: text

                          early    early    early     late     late     late
   region        sinks      min     mean      max      min     mean      max
   spine          3502    278.4    286.9    301.9    323.0    333.0    348.5
   u_tile_sw      5404    262.7    294.5    314.6    302.8    346.9    364.0
   quad          25118    262.7    293.6    315.0    302.7    345.1    364.6

   Skew over the quad, late arrivals: 61.8 ps (limit 100 ps); early arrivals: 52.4 ps

At FF the quad's sinks lie between 205.5 and 241.1 ps (late), a skew of
35.6 ps. The SRAM clock pins arrive at 302.7 to 326.4 ps (SS, late), before
the mean of the tiles' flops (about 347 ps).

``power.rpt`` names the corner (TT), the workload (the testbench's
``workload`` run on the routed netlists), its full-load window (597 to
3,411 ns) and idle window (3,454 to 4,392 ns), the share of pins annotated
(100% in both), and the power of each tile and the spine by group:

.. code-block:: text

   Window full
   level          Sequential Combinational     Clock     Macro     cells     total
   u_tile_sw           9.587         7.021     4.233    14.969    20.841    35.810
   dpe_quad            7.123         8.920     2.548     0.000    18.591    18.591
   design             43.898        32.869    19.479    59.877    96.243   156.120

   Window idle
   u_tile_sw           0.053         0.033     0.108     0.644     0.194     0.839
   dpe_quad            0.112         0.026     0.374     0.000     0.512     0.512
   design              0.324         0.160     0.805     2.578     1.288     3.865

   Idle standard-cell power: 1.3% of full load (limit 15%)

The split by level puts each leaf cell in the group that the power report
uses and must add up to the report's own totals, or the check fails. Every
power figure is an estimate, since the SRAMs' pin loads and macro power come
from their typical-only view.

Not done
--------

* No run has taken the hand-off from a clean checkout: handoff-1 reused the
  layouts of the copy, as above.
* The reports cover the quad only. The tile's own timing is in its sign-off
  run, and no report of the hand-off repeats it.
* ``make signoff`` runs ``handoff`` and then ``checks``, so the flat timing
  and power checks run twice in it.
