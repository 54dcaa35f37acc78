source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

load_stage 3_2_global
set_layers
estimate_parasitics -placement

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic.
buffer_ports

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin

# LEGAL PLACEMENT
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
check_macros
check_supplies
report_global [file join $reports_dir 3_3_place.txt]
save_stage 3_3_place

# CONGESTION
# A global route of the placed cells shows where wires crowd; it is not kept.
global_route -verbose -allow_congestion -congestion_report_file [file join $reports_dir 3_3_congestion.rpt]
