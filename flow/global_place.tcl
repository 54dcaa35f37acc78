source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

load_stage 3_1_stitch
set_layers

# TIMED PLACEMENT
# The run goes on from the first placement, so the chains keep their order.
# Cells swell where the routes crowd, which the crossbar's muxes otherwise
# pack beyond the tracks over them.
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place
estimate_parasitics -placement

# CHECKS
check_constraints
check_macros
check_supplies -floorplanning
check_gate_test_enables $scan_enable
report_global [file join $reports_dir 3_2_global.txt]
write_verilog -remove_cells $physical_cells [file join $results_dir 3_2_global.v]
save_stage 3_2_global
