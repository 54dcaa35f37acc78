source [file join $::env(FLOW_DIR) common.tcl]
source [file join $block_dir setup.tcl]

# A hardened block shows its parent the outline, pins and supply pins of its
# routed layout, with every layer that it routes closed over the die.
read_physical
read_db [file join $results_dir $::env(ABSTRACT_STAGE).odb]
write_abstract_lef -bloat_occupied_layers [file join $results_dir $block.lef]
