# CONSTRAINTS
# laypnr's messages for a name, list or exception of read_sdc that takes
# nothing.
proc hook_constraint_faults {log} {
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp {STA-0366|STA-3486|STA-0471|not found|keeps nothing|does nothing} $line]} {
      lappend faults $line
    }
  }
  return $faults
}

# ROUTED REPAIR
# laypnr repairs on extracted wires, routes its edits and extracts again in
# one command, and undoes a round that loses.
proc hook_routed_repair {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -hold_args -hold_missed_only
}

# HOLD REPAIR
# laypnr's hold repair also pads ends that meet the margin narrowly, unless
# told to mend only those that miss it.
proc hook_hold_repair {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# CLOCK TRUNK
# laypnr keeps chosen nets on a layer and matches their lengths.
proc hook_trunk_routing {nets layer matched} {
  set_net_routing -layers $layer $nets
  set_net_routing -match_length 2 $matched
}
