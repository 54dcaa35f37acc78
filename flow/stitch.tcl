source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $block_dir setup.tcl]

load_stage 2_floorplan
set_layers

# FIRST PLACEMENT
# Wire length alone places the flops well enough to order the chains.
global_placement -density $place_density

# CHAINS
scan_stitch
save_stage 3_1_stitch
