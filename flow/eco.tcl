source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

set clock_tree_built 1
load_stage 5_2_route
set_layers
read_spef [file join $results_dir 5_2_route.spef]
read_constraints
report_global [file join $reports_dir 5_3_eco_before.txt]

# BLOCK ECO
# Each block's edits on the routed design, timed on extracted wires, with the
# touched nets routed again.
source [file join $block_dir eco.tcl]
check_antennas -report_file [file join $reports_dir 5_3_antennas.txt]

# CHECKS
set drc_report [file join $reports_dir 5_3_eco_drc.rpt]
drt::check_drc -output_file $drc_report
set markers [route_markers $drc_report]
puts "eco: $markers markers left"
if {$markers > 0} {
  error "eco: $markers markers in $drc_report"
}
check_placement -verbose
check_gate_test_enables $scan_enable
report_clock_tree [file join $reports_dir 5_3_eco_clock.txt]
report_global [file join $reports_dir 5_3_eco.txt]
save_stage 5_3_eco
