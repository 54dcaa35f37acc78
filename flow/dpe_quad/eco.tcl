# CLOCK BALANCE ON EXTRACTED WIRES
# The trunk and the spine's tree are measured again on extracted wires.
# Each delay buffer that this adds is placed and routed before the next
# reading.
proc estimate_wires {} {
  detailed_placement
  detailed_route -verbose 0
  extract_for_timing 5_3_eco
}
source [file join $block_dir balance.tcl]

# REPAIR ON EXTRACTED WIRES
repair_routed
