# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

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

# CORE CLOCK PORTS
set core_inputs [get_ports {wake col_valid col_bubble col_fold[*] col_data[*] ld_valid ld_first ld_last ld_data[*] rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 10 $core_inputs
set core_outputs [get_ports {col_ready ld_ready ld_pending ld_busy sum_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min -20 $core_outputs

# RING CLOCK PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 10 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min -20 $ring_outputs

# SCAN ENABLE
# The tester changes scan_en only while the shift clocks are stopped (integration notes, scan), and the scan
# shift simulation asserts that rule. It is timed as the quad's resets are: zero delay at the pin on clk, and the
# tile's share of one core cycle (timing budgets, scan enable) from the pin to every scan enable and clock-gate test
# enable of both clocks, with no hold check.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 460 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# NODE ADDRESS
# tile_id is tied in the spine and never changes, but it feeds registers of both clocks. It takes one core cycle as a
# bound in place of a budget, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {tile_id[*]}]
set_false_path -hold -from [get_ports {tile_id[*]}]

# RING TO CORE CROSSINGS
# No chain crosses between the clocks, and the ring handshakes keep the bound of the functional mode: one core
# cycle on every path between the clocks, with hold not checked between the unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
