source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

set clock_tree_built 1
load_stage 5_3_eco
set_layers

# FILL
# Fill cells without metal above the rails go in after routing, so that no
# wire needs to move for them.
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
check_macros
check_supplies
check_gate_test_enables $scan_enable
drt::check_drc -output_file [file join $reports_dir 6_final_drc.rpt]
set markers [route_markers [file join $reports_dir 6_final_drc.rpt]]
if {$markers > 0} {
  error "final: $markers router markers in [file join $reports_dir 6_final_drc.rpt]"
}

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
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
