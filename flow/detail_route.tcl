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
report_clock_tree [file join $reports_dir 5_2_route_clock.txt]
report_global [file join $reports_dir 5_2_route.txt]
save_stage 5_2_route
