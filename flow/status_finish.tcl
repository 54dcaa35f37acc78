source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

# FIXED LAYOUT
# The edited layout with the new wiring joined in. Cells, fill, pins and
# every other wire are release 2.1's.
set clock_tree_built 1
read_physical
read_timing
read_def [file join $results_dir status_joined.def]
set core [open [file join $results_dir status_core.txt]]
[ord::get_db_block] setCoreArea [odb::Rect {*}[read $core]]
close $core
set_wire_values
set_layers

# CHECKS
check_placement -verbose
check_macros
check_supplies
check_gate_test_enables $scan_enable
drt::check_drc -output_file [file join $reports_dir 6_final_drc.rpt]
set markers [route_markers [file join $reports_dir 6_final_drc.rpt]]
if {$markers > 0} {
  error "status: $markers router markers in [file join $reports_dir 6_final_drc.rpt]"
}
set antenna_faults [check_antennas -report_file [file join $reports_dir 6_final_antenna.rpt]]
if {$antenna_faults > 0} {
  error "status: $antenna_faults antenna faults in [file join $reports_dir 6_final_antenna.rpt]"
}

# FINAL VIEWS
save_stage 6_final
write_verilog -remove_cells [concat $physical_cells $fill_cells] [file join $results_dir 6_final.v]

# EXTRACTED TIMING
extract_for_timing 6_final
read_constraints
report_clock_tree [file join $reports_dir 6_final_clock.txt]
report_global [file join $reports_dir 6_final.txt]
set out [open [file join $reports_dir 6_final_corners.txt] w]
foreach corner {slow fast} {
  puts $out [format "%-5s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $out
puts [read [open [file join $reports_dir 6_final_corners.txt]]]
