source [file join $::env(FLOW_DIR) common.tcl]

# WORST SLACKS
# One corner and one mode a session, on the stage's extracted wires.
set clock_tree_built 1
load_stage $::env(TIMING_STAGE)
read_spef [file join $results_dir $::env(TIMING_STAGE).spef]
read_constraints
set out [open $::env(TIMING_OUT) w]
puts $out [format "setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]
close $out
puts [read [open $::env(TIMING_OUT)]]
