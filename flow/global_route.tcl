source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

set clock_tree_built 1
load_stage 4_cts
set_layers

# ROUTES
global_route -allow_congestion
estimate_parasitics -global_routing
read_constraints
report_global [file join $reports_dir 5_1_grt_before_repair.txt]

# REPAIR ON ROUTED WIRES
# The repairs move cells, so the design is routed again after them.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
with_output_to_variable route_log {
  global_route -verbose -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file [file join $reports_dir 5_1_congestion.rpt]
}
puts $route_log
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing on
# ASAP7; it stays for the record and for other kits.
check_antennas -report_file [file join $reports_dir 5_1_antennas.txt]

# CHECKS
# Detailed routing starts only from routes without overflow and with setup
# slack no worse than route_start_slack.
check_constraints
check_gate_test_enables $scan_enable
report_clock_tree [file join $reports_dir 5_1_grt_clock.txt]
report_global [file join $reports_dir 5_1_grt.txt]
set overflow [route_overflow $route_log]
set slack [worst_slack -max]
puts [format "global route: overflow %d, worst setup slack %.1f ps" $overflow $slack]
if {$overflow > 0 || $slack < $route_start_slack} {
  write_db [file join $results_dir 5_1_grt.failed.odb]
  write_def [file join $results_dir 5_1_grt.failed.def]
  error "global route: overflow $overflow, worst slack [format %.1f $slack] ps; kept as 5_1_grt.failed"
}
save_stage 5_1_grt
