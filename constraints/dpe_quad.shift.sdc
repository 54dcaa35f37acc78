# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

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

# SCAN CHAIN PORTS
set scan_ring_bits {7 15 23 31 39}
set scan_core_in {}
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
set_input_delay {*}$core -max 3000 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 3000 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 3000 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 3000 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# FUNCTIONAL PORTS
set core_inputs [get_ports {stream_data[*] stream_fold[*] stream_valid load_data[*] load_first load_last load_valid}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {stream_ready load_ready load_busy result_valid result_mask[*] result_data[*]}]
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 3000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 3000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# Both resets are asynchronous at the pins and enter only their reset synchronizers, which settle them within two
# cycles of their own clock. One core cycle bounds the path from the pin instead of a budget, and hold is not checked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# SCAN ENABLE
# The tester changes scan_en only while the shift clocks are stopped (integration notes, scan), and the scan
# shift simulation asserts that rule. It is timed as the resets are: zero delay at the pin on clk, and one core cycle
# from the pin to every scan enable and clock-gate test enable of both clocks, with no hold check. The route to the
# tile pins keeps the spine's part of that cycle, and the tile's own constraints hold the rest.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_en]
set_max_delay 373 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins {u_tile_*/scan_en}]
set_false_path -hold -from [get_ports scan_en]

# RING TO CORE CROSSINGS
# No chain crosses between the clocks, and the ring handshakes keep the bound of the functional mode: one core
# cycle on every path between the clocks, with hold not checked between the unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
