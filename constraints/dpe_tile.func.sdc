# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# SCAN ENABLE
# The layout flow sets FLOW_SCAN_FREE and leaves scan_en free, so that hold is still repaired on the chains' shift
# paths and the tree is built to the shift mode's bound.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Static at 0 in operation. It rises only for scan, and the shift mode times it.
  set_case_analysis 0 [get_ports scan_en]
} elseif {[info exists ::env(FLOW_SYNTHESIS)]} {
  # Ahead of the scan swap scan_en reaches only the root gate's test enable, and the layout builds its tree, so
  # synthesis takes no setup check from it.
  set_false_path -setup -from [get_ports scan_en]
} elseif {![info exists ::env(TILE_VIEWS)]} {
  # The shift mode's bound: the tile's share of one core cycle from the pin, at zero delay there. The tester changes
  # scan_en only while the shift clocks are stopped, so hold is not checked from it.
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_max_delay 460 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
} else {
  # The timing views leave scan_en without arcs. A view's setup arc counts from the tile's clock pin, which the
  # quad's bound, free of clock latency, cannot use, so the quad bounds the route to the tile pin instead.
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% both ways at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# DRIVERS AND LOADS
# The clock drivers are left out when the tile's timing views are written, because the model adds them to every arc.
if {![info exists ::env(TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# COLUMN, LOAD BEATS, CORE RESET AND SCAN FROM THE SPINE
set core_inputs [get_ports {wake col_valid col_bubble col_fold[*] col_data[*] ld_valid ld_first ld_last ld_data[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
if {![info exists ::env(FLOW_SCAN_FREE)] || [info exists ::env(FLOW_SYNTHESIS)]} {
  lappend core_inputs [get_ports scan_en]
}
set_input_delay {*}$core -max 550 $core_inputs
set_input_delay {*}$core -min 10 $core_inputs

# SUMS, STATUS AND SCAN TO THE SPINE
set core_outputs [get_ports {col_ready ld_ready ld_pending ld_busy sum_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min -20 $core_outputs

# RING HOP, RING RESET AND RING SCAN CHAIN
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 10 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min -20 $ring_outputs

# NODE ADDRESS
# tile_id is tied in the spine and never changes, but it feeds registers of both clocks. It takes one core cycle as a
# bound in place of a budget, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {tile_id[*]}]
set_false_path -hold -from [get_ports {tile_id[*]}]

# RING TO CORE CROSSINGS
# Ring requests and core acknowledges pass two-flop synchronizers, and the register data that they qualify is held
# until the far side has taken it. One core cycle bounds every path between the clocks, so the held data has settled
# before the synchronized request that reads it. Hold is not checked between the unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
