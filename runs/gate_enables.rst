Clock gate enables and scan_en in the flat timing at 938 ps
===========================================================

The 1,200 MHz grade needs 105 ps from every path, and two kinds of path are
not seen in the per-region figures of the flat check: the enables of the
clock gates, which are no register data pins, and ``scan_en``, which is timed
as an ordinary input in the functional mode. The flat timing check now
prints, at each corner, the worst setup path into the enable of each class of
gate and the worst ``scan_en`` path into each region, with the tile pins that
each path crosses. The lines are reported and not judged. A class with no
gate, a gate in no class or a section without a path fails the check.

Run
---

``make -j2 check-flat-timing CHECKS=<scratch>/checks`` at 621c5df (the
script of 5710eb9), on the release 1.2 build of bc7f2d2 at 938 ps: the tile
routed at 12:41:57 and the quad at 12:43:24, with the stamps of every stage
matching that commit's sources. It passed at SS and FF in 9 minutes. The
lines below are from its output and from
``reports/flat_timing_SS.rpt`` and ``flat_timing_FF.rpt``, which hold the
same lines and the full path of each.

Gate classes
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Gates
     - Found by
   * - ``root``
     - 4, one in each tile
     - ``u_clock_control.u_root_gate.u_cell`` in each tile instance
   * - ``inserted``
     - 660, 165 in each tile, none in the spine
     - synthesis names its gates ``clockgate$_N``
   * - ``spine``
     - 8
     - the ``clock_gate`` instances of the spine's RTL (``u_cell``)
   * - ``sram``
     - the 4 root gates
     - traced back from the 20 SRAM clock pins through the clock buffers

The tile RTL clocks both SRAM wrappers from ``gated_clk``, the root gate's
output, so no gate clocks the SRAMs alone, and the trace found the root gate
behind every SRAM clock pin. Synthesis inserted no gate in the spine, whose
registers sit behind the RTL's own gates or have words under the 32-bit
gating threshold.

Lines at SS
-----------

.. code-block:: text

   FIGURE flat_setup_slack_ps_SS 14.5
   ENABLE SS root 508.1 ps: u_tile_nw/u_clock_control.gate_en$_DFF_P_/QN -> u_tile_nw/u_clock_control.u_root_gate.u_cell/ENA (4 gates, 4 timed: 1 in u_tile_sw, 1 in u_tile_se, 1 in u_tile_nw, 1 in u_tile_ne)
   ENABLE SS inserted 168.3 ps: u_tile_nw/u_loader.column_rows[8]$_DFFE_PP_/QN -> u_tile_nw/clockgate$_131/ENA (660 gates, 660 timed: 165 in u_tile_sw, 165 in u_tile_se, 165 in u_tile_nw, 165 in u_tile_ne)
   ENABLE SS spine 14.5 ps: load_first -> u_load_steer.u_capture_gate.u_cell/ENA (8 gates, 8 timed: 8 in spine)
   ENABLE SS sram 508.1 ps: u_tile_nw/u_clock_control.gate_en$_DFF_P_/QN -> u_tile_nw/u_clock_control.u_root_gate.u_cell/ENA (4 gates, 4 timed: 1 in u_tile_sw, 1 in u_tile_se, 1 in u_tile_nw, 1 in u_tile_ne, behind 20 of 20 SRAM clock pins, 4 of them root gates)
   ENABLE SS tile_input 323.4 ps: u_broadcast.col_valid$_DFF_P_/QN -> u_tile_ne/col_valid -> u_tile_ne/clockgate$_126/ENA (36 gates: 36 through col_valid)
   SCAN_EN SS spine clk_flops 149.4 ps: scan_en -> u_result_merge.result_data[419]$_SDFF_PP0_/SE (3502 pins)
   SCAN_EN SS spine other_gates 219.8 ps: scan_en -> u_load_steer.u_capture_gate.u_cell/SE (8 pins)
   SCAN_EN SS spine ring_clk_flops 175.7 ps: scan_en -> u_reset.ring_rst_north$_DFF_P_/SE (55 pins)
   SCAN_EN SS u_tile_nw clk_flops 228.7 ps: scan_en -> u_tile_nw/scan_en -> u_tile_nw/u_crossbar.w_mag[65]$_DFFE_PP_/SE (5397 pins)
   SCAN_EN SS u_tile_nw root_gate 226.9 ps: scan_en -> u_tile_nw/scan_en -> u_tile_nw/u_clock_control.u_root_gate.u_cell/SE (1 pin)
   SCAN_EN SS u_tile_nw other_gates 231.5 ps: scan_en -> u_tile_nw/scan_en -> u_tile_nw/clockgate$_95/SE (165 pins)
   SCAN_EN SS u_tile_nw ring_clk_flops 96.7 ps: scan_en -> u_tile_nw/scan_en -> u_tile_nw/u_ring_node.control_copy[4]$_DFFE_PP_/SE (45 pins)

The other three tiles have the same ``scan_en`` endpoints with 1.1 to 31.8 ps
more slack. ``u_tile_nw`` and ``u_tile_ne``, at the far end of the spine from
the ``scan_en`` pin, are the worst.

At 833 ps
---------

The last column takes 105 ps from the slack at SS. That holds for every path
here, since each is checked against the next edge, the port budgets stay in
picoseconds and the one-period ``set_max_delay`` between the clocks becomes
833 ps. It assumes the same netlists, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Class or region
     - Worst path
     - SS (ps)
     - FF (ps)
     - At 833 ps (ps)
   * - root and sram
     - ``gate_en`` register beside the gate
     - +508.1
     - +698.7
     - +403.1
   * - inserted
     - ``u_loader.column_rows[8]`` to ``clockgate$_131``
     - +168.3
     - +512.6
     - +63.3
   * - spine
     - ``load_first`` pin to ``u_load_steer.u_capture_gate``
     - +14.5
     - +172.6
     - -90.5
   * - enables from a tile input pin
     - ``col_valid`` to ``clockgate$_126``, 9 gates in each tile
     - +323.4
     - +624.1
     - +218.4
   * - ``scan_en``, spine flops
     - ``u_result_merge.result_data[419]``
     - +149.4
     - +406.7
     - +44.4
   * - ``scan_en``, spine gates
     - ``u_load_steer.u_capture_gate``
     - +219.8
     - +440.6
     - +114.8
   * - ``scan_en``, spine ``ring_clk`` flops
     - ``u_reset.ring_rst_north``
     - +175.7
     - +397.7
     - +70.7
   * - ``scan_en``, tile ``clk`` flops
     - ``u_tile_nw/u_crossbar.w_mag[65]``
     - +228.7
     - +434.8
     - +123.7
   * - ``scan_en``, tile root gate test enable
     - ``u_tile_nw``
     - +226.9
     - +430.8
     - +121.9
   * - ``scan_en``, tile ``ring_clk`` flops
     - ``u_tile_nw/u_ring_node.control_copy[4]``
     - +96.7
     - +345.7
     - -8.3

What this means for the grade:

* The quad's worst flat setup path at 938 ps is a gate enable. The overall
  figure (+14.5 ps) comes from the load steer's capture gate, while the
  region figures, which count register endpoints only, read +34.9 ps in the
  tiles and +48.3 ps in the spine. The enable (``record_beat``) is decided
  from the load port's pins without a register, ``load_first`` on the worst
  path. Its port delay of 515 ps counts from
  the mean register arrival (346.7 ps), the gate's clock arrives at 262.2 ps,
  the ICG takes 65.4 ps of setup, and a 66 ps hold buffer (``hold9284``) sits
  on the path. At 833 ps, with 318 ps of the period left to the load port,
  it misses by about 90 ps. No row of the design review names this path.
  Mending it is a design change for release 2.0: an enable from a register,
  as the plan does for ``col_valid``, or a later clock for this gate.
* The gates of the column register (``fold1`` and ``column1`` in
  ``tile_fetch``, 264 bits in 9 gates in each tile), enabled by ``col_valid``
  straight from the tile pin, are the only enables that enter a tile at a
  pin. Flat, they keep +218 ps at 833 ps, because ``col_valid`` leaves a
  spine register. The tight case of G3 is the tile's own timing against its
  input budget, which this check does not see.
* The inserted gates keep about 63 ps at 833 ps, on enable logic inside the
  loader. The root gates, and with them the SRAMs' clock, keep about 400 ps.
* In the functional mode ``scan_en`` into the far tiles' ring registers
  goes to about -8 ps at 833 ps, through the one-period bound between the
  clocks, and the spine's flops keep only 44 ps. Holding ``scan_en`` at 0 by
  case analysis in the functional mode (G4) takes every one of these paths
  out of that mode.

Unchecked
---------

* The enables against the tile's own input budget (the tile's sign-off
  timing) were not run.
* Hold into the enables is not reported. It is judged among all endpoints by
  the check's hold figure (+29.5 ps at SS, +14.3 ps at FF).
* The 833 ps column is the 938 ps slack less 105 ps, not a run at 833 ps.

The planted case ``make checks-fail-flat-timing-gates`` (root gates, an SRAM
and a spine gate, but no inserted gate) fails with exactly ``FAIL gate
enables: no gate found among the gates inserted by synthesis
(clockgate$_*)``, and ``make checks-fail`` passed at 621c5df.
