source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $::env(FLOW_DIR) pins.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

load_netlist $::env(NETLIST)

# OUTLINE, MACROS, TAPS, GRID AND PINS
source [file join $block_dir floorplan.tcl]

# SCAN FLOPS
scan_swap

# SPARE CELLS
source [file join $::env(FLOW_DIR) spares.tcl]

# CHECKS
report_design_area
report_floorplan [file join $reports_dir floorplan.txt]
check_macros
check_supplies -floorplanning
check_pins_on_edge $pin_edge
check_gate_test_enables $scan_enable
save_stage 2_floorplan
