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
  # Ahead of the scan swap scan_en reaches only the spine's gates and the tiles' pins, and the layout builds its
  # tree, so synthesis takes no setup check from it.
  set_false_path -setup -from [get_ports scan_en]
} else {
  # The shift mode's bound: one core cycle from the pin at zero delay, of which the route to the tile pins keeps the
  # spine's part. The tester changes scan_en only while the shift clocks are stopped, so hold is not checked from it.
  set_input_delay 0 -clock clk [get_ports scan_en]
  set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en]
  set_max_delay 373 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_tile_*/scan_en}]
  set_false_path -hold -from [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# STREAM PORT
set_input_delay {*}$core -max 375 [get_ports {stream_data[*] stream_fold[*] stream_valid}]
set_input_delay {*}$core -min 0 [get_ports {stream_data[*] stream_fold[*] stream_valid}]
set_output_delay {*}$core -max 375 [get_ports stream_ready]
set_output_delay {*}$core -min 0 [get_ports stream_ready]

# LOAD PORT
set_input_delay {*}$core -max 515 [get_ports {load_data[*] load_first load_last load_valid}]
set_input_delay {*}$core -min 0 [get_ports {load_data[*] load_first load_last load_valid}]
set_output_delay {*}$core -max 515 [get_ports {load_ready load_busy}]
set_output_delay {*}$core -min 0 [get_ports {load_ready load_busy}]

# RESULT PORT
set_output_delay {*}$core -max 420 [get_ports {result_valid result_mask[*] result_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {result_valid result_mask[*] result_data[*]}]

# RING PORTS
set_input_delay {*}$ring -max 6000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 6000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
set scan_ring_bits {7 15 23 31 39}
set scan_core_in [expr {[info exists ::env(FLOW_SCAN_FREE)] && ![info exists ::env(FLOW_SYNTHESIS)] ? {} : [get_ports scan_en]}]
set scan_core_out {}
set scan_ring_in {}
set scan_ring_out {}
for {set bit 0} {$bit < 40} {incr bit} {
  if {$bit in $scan_ring_bits} {
    lappend scan_ring_in [get_ports "scan_in\[$bit\]"]
    lappend scan_ring_out [get_ports "scan_out\[$bit\]"]
  } else {
    lappend scan_core_in [get_ports "scan_in\[$bit\]"]
    lappend scan_core_out [get_ports "scan_out\[$bit\]"]
  }
}
set_input_delay {*}$core -max 150 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 150 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 3000 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 3000 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# RESETS
# Both resets are asynchronous at the pins and enter only their reset synchronizers, which settle them within two
# cycles of their own clock. One core cycle bounds the path from the pin instead of a budget, and hold is not checked.
# Each reset gets the clock of its synchronizer at zero delay, so that the first stage is a timed endpoint; the
# maximum delay below then sets the bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE CROSSINGS
# Ring requests and core acknowledges pass two-flop synchronizers, and the register data that they qualify is held
# until the far side has taken it. One core cycle bounds every path between the clocks, so the held data has settled
# before the synchronized request that reads it. Hold is not checked between the unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
