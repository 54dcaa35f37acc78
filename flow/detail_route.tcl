source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

set clock_tree_built 1
load_stage 5_1_grt
set_layers

# GUIDES
# The saved database keeps the cells of the checked global route; the route
# is made again from them, so that the router follows those guides.
global_route -congestion_report_file [file join $reports_dir 5_2_congestion.rpt]
estimate_parasitics -global_routing
read_constraints

# DETAILED ROUTE
detailed_route -verbose 1
extract_for_timing 5_2_route
read_constraints

# CLOCK BALANCE ON EXTRACTED WIRES
# A level whose trees are balanced by hand measures them again on extracted
# wires, which are faster than the estimates that the tree was built on.
# Each buffer that it adds is placed and routed before the next reading.
if {[file exists [file join $block_dir balance.tcl]]} {
  proc estimate_wires {} {
    detailed_placement
    detailed_route -verbose 0
    extract_for_timing 5_2_route
  }
  source [file join $block_dir balance.tcl]
}

# REPAIR ON EXTRACTED WIRES
# The extracted tree is faster than its estimate, which moves the registers
# against the port budgets' reference, so hold and setup are repaired again
# on extracted wires, and the touched nets routed anew. The router's tool
# may do this in one step of its own.
unset_dont_use $hold_cells
if {[info procs ::hook_routed_repair] ne ""} {
  ::hook_routed_repair $setup_margin $hold_margin $platform_dir/rcx_patterns.rules
} else {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  detailed_route -verbose 1
}
set_dont_use $hold_cells
check_antennas -report_file [file join $reports_dir 5_2_antennas.txt]

# CHECKS
# The router's checker runs afresh; no marker may stay.
set drc_report [file join $reports_dir 5_2_route_drc.rpt]
drt::check_drc -output_file $drc_report
set markers [route_markers $drc_report]
puts "detailed route: $markers markers left"
if {$markers > 0} {
  error "detailed route: $markers markers in $drc_report"
}
check_gate_test_enables $scan_enable
report_global [file join $reports_dir 5_2_route.txt]
save_stage 5_2_route
