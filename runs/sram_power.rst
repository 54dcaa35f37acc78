SRAM power of the tile
======================

Release-1 gave three figures for the power of a tile's five SRAMs at full
load, all from the kit's typical views of ``fakeram_256x64`` and
``fakeram_256x128``:

* 38.2 mW from sign-off's power check (release-1 sign-off, ``macro_power_mw``);
* 15.0 mW from the project's power check (release-1 hand-off, ``Macro`` of
  each tile in ``power.rpt``);
* 23.0 mW from the specification's estimate in the tile's limits
  (``power.macro_mw``), 4 mW for each 256x64 and 7 mW for the 256x128.

Both power checks count the same window (597 to 3,411 ns of the seed-1
``workload`` run, 3,000 cycles) at the same corner (TT, the only one that the
SRAM views have), with the same engine (OpenSTA). We repeated sign-off's
check on the current build, whose netlists and parasitics are byte for byte
those of release-1 (run power-probe, ``signoff run signoff/dpe_tile.toml
--only power``), and it gave the same figures to the last digit.

Cause
-----

The view charges each macro 1.345 pJ on every rise and every fall of ``clk``,
with no condition on ``ce_in``, and 128.9 uW of leakage:

.. code-block:: text

   pin(clk)   {
       ...
           rise_power(fakeram_256x64_energy_template_clkslew) {
               values ("1.345, 1.345")
       ...
           fall_power(fakeram_256x64_energy_template_clkslew) {
               values ("1.345, 1.345")
       ...
   cell_leakage_power : 128.900;

Every one of the kit's 15 fakeram views carries these same two numbers,
from ``fakeram_64x20`` to ``fakeram7_2048x39``, so the view does not tell the
256x128 from the 256x64. Each SRAM clock pin sits behind its tile's clock
gate and saw 1,065.0 MHz in the window (the gate was shut for 3 of the 3,000
cycles), which gives 2.865 mW a macro. In the idle window the gate is shut
and the view leaves only leakage.

Split by pin group for ``u_tile_sw`` (mW). Sign-off's per-instance table
(``power/instances.tsv``) gives internal, switching and leakage power. The
internal power is the clock pin's, as the rows below show, and the switching
power is that of the read data nets.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock
     - Read
     - Write
     - Leakage
     - Estimate added by sign-off
     - Sign-off
     - Own check, release-1
   * - ``g_value_sram[0]``
     - 2.865
     - 0.025
     - 0
     - 0.129
     - 4.0
     - 7.019
     - 2.994
   * - ``g_value_sram[1]``
     - 2.865
     - 0.023
     - 0
     - 0.129
     - 4.0
     - 7.016
     - 2.994
   * - ``g_value_sram[2]``
     - 2.865
     - 0.018
     - 0
     - 0.129
     - 4.0
     - 7.011
     - 2.994
   * - ``g_value_sram[3]``
     - 2.865
     - 0.051
     - 0
     - 0.129
     - 4.0
     - 7.045
     - 2.994
   * - ``u_metadata_sram``
     - 2.865
     - 0.139
     - 0
     - 0.129
     - 7.0
     - 10.133
     - 2.994
   * - Tile
     - 14.325
     - 0.256
     - 0
     - 0.644
     - 23.0
     - 38.225
     - 14.969

* Clock. Both runs give 2.8649 mW for every macro. That is 1.345 pJ times
  the clock pin's 2.130e9 transitions a second, plus 5 nW on ``ce_in``,
  which rises once, after the window's first three cycles.
* Write. ``we_in`` stays low and ``wd_in`` still through the window, since
  the workload's 260 load beats come before it, so neither run has write
  power.
* Address. The view also gives 0.013 pJ per transition on ``addr_in``, whose
  three low bits toggle (the workload cycles through eight folds). That
  would be 0.024 mW a macro, but the engine applies no internal power that a
  view states for a bus, so neither run counts it. In two probe runs on
  ``u_tile_sw`` with a copy of the view carrying 100 pJ per transition, the
  power did not move with it on ``addr_in`` and rose by the expected
  35.5 uW with it on the scalar ``ce_in``.
* Read. Sign-off gives the read data nets 0.256 mW. Release-1's own check
  gave them nothing.
* Leakage. 0.129 mW a macro in both.

Sign-off's 38.2 mW is thus the view's 15.2 mW plus the specification's
23.0 mW. Its rule for ``power.macro_mw`` adds the estimate to each instance on
top of whatever the view states, and its report says that the SRAM power is
"only what Liberty and power.macro_mw state". The other figures in
``report.json`` bear this out: the instances add up to 36.297 mW and
``power_mw`` is 59.297 mW. The estimate is the specification's and stands in
the locked limits, and the rule is the sign-off command's, so the project
cannot change this figure. Counting each macro once, the larger of the two
sources is the specification's for every macro (4.0 against 3.02 mW, 7.0
against 3.13 mW).

The own check's 15.0 mW lacked the read data nets. The kit's view gives the
``clk`` to ``rd_out`` arc ``timing_type : rising_edge``, and the engine then
takes no activity on any net that such an arc drives, neither from the
activity file nor from ``set_power_activity``. Every read data net of the
tile carried none (384 macro output pins and the 372 fetch register inputs
that they drive), so those nets drew no switching power and the registers'
data pins no internal power. Sign-off reads its own copies of the views
(``power/macro0.lib``, ``macro1.lib``), in which that one line reads
``combinational``, so its read nets carry their simulated activity. The
check's pin share did not show the loss. It came from the engine's
annotation report, which counts the activity that the file set, and gave
100.0% with 3,024 pins of the quad left without activity.

Change
------

``scripts/power_windows.tcl`` now:

* reads each SRAM view from a temporary copy whose clocked read arcs are
  combinational (one arc in each), which changes no power table;
* counts the pin share from the activity that each pin's power is computed
  with, and fails when any SRAM pin carries no simulated activity;
* lists every SRAM in ``power.rpt`` with its clock rate, clock, read and
  leakage power.

Run on ``u_tile_sw`` alone with the kit's views read unchanged (run
sram-power-0, on release-1's activity files), the new check fails and gives
release-1's figure:

.. code-block:: text

   FIGURE power_annotated_pct_full 99.4
   FAIL full: 384 SRAM pins carry no simulated activity, g_value_sram[0].u_value_sram.u_macro/rd_out[63] first
   FIGURE macro_power_mw_full 14.969

After
-----

``make check-power`` on release-1's layouts with the changed script (run
sram-power-1) passed in 16 minutes:

.. code-block:: text

   level      instance                               cell             clock MHz     clock      read   leakage     total
   u_tile_sw  g_value_sram[0].u_value_sram.u_macro   fakeram_256x64      1065.0     2.865     0.027     0.129     3.021
   u_tile_sw  u_metadata_sram.u_macro                fakeram_256x128     1065.0     2.865     0.139     0.129     3.132
   all        20 SRAMs                                                             57.299     1.028     2.578    60.905

.. list-table::
   :header-rows: 1

   * - Full load (mW)
     - Own check, release-1 hand-off
     - Own check, sram-power-1
     - Sign-off, release-1
   * - SRAMs of ``u_tile_sw``
     - 14.969
     - 15.229
     - 38.225 (15.225 and 23.0)
   * - SRAMs of the quad
     - 59.877
     - 60.905
     - 4 x 38.225
   * - Standard cells of the quad
     - 97.085
     - 97.299
     -
   * - Idle over full-load standard-cell power
     - 1.5%
     - 1.5%
     -

The read data nets now draw 0.26 mW a tile, within 0.004 mW of sign-off,
whose parasitics come from its own extraction. The registers behind them add
0.052 to 0.056 mW a tile of sequential power. The idle figures are unchanged,
since the SRAMs are not read while the clock gates are shut.

``make checks-fail`` passes, and the power case still fails for its planted
reason. It now also reports that only 4 of its 14 pins carry activity that the
power is computed with. The engine takes no activity on the case's four
toggle loops, and its idle ratio rests on the clock pins alone, as it did
before the change.

Which figure
------------

We plan each tile's SRAMs at 23.3 mW at full load, which is the
specification's 23.0 mW for the five macros and 0.26 mW for their read data
nets. The
integration notes give the reasons and the quad's figure. Sign-off's
38.2 mW stays as it is, because it comes from the locked estimate and the
command's rule. The tile's and the quad's static drop were signed off at it.

Not checked
-----------

* No SRAM view here is characterized. The clock energy and the leakage are
  the kit's placeholders, and the estimate is the specification's, so every
  SRAM figure is an estimate.
* Write power: the window holds no write. A fold written in a write bubble
  costs, by the view, the same clock energy as a read.
* The address and write data buses' internal power, which the engine
  leaves out (0.12 mW a tile at the window's address activity).
* Power at SS or FF, and leakage at 100 C.
* The new fault for SRAM pins without activity has no planted case in
  ``make checks-fail``, whose power case holds no SRAM. Run sram-power-0
  above is its only failing run.
