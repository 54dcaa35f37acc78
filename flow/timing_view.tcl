source [file join $::env(FLOW_DIR) common.tcl]
source [file join $block_dir setup.tcl]

# One session for each corner, so that a view takes no other corner's
# clock-to-output. The constraints are read once the extracted parasitics
# are in, since port delays count from the registers' mean arrival.
set clock_tree_built 1
load_stage $::env(VIEW_STAGE)
read_spef [file join $results_dir $::env(VIEW_STAGE).spef]
read_constraints

# The source latency of the parent's tree is the parent's own.
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${block}_$corner -cell_name $block [file join $results_dir ${block}_$corner.lib]
