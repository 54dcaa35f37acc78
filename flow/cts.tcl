source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

load_stage 3_3_place
set_layers
estimate_parasitics -placement

# CLOCK TREES
source [file join $block_dir clock.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again.
set clock_tree_built 1
estimate_parasitics -placement
read_constraints

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CHECKS
check_constraints
check_macros
check_supplies
check_gate_test_enables $scan_enable
report_clock_tree [file join $reports_dir 4_cts_clock.txt]
report_global [file join $reports_dir 4_cts.txt]
save_stage 4_cts
