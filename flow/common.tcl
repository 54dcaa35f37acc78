# SETTINGS
set block $::env(BLOCK)
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set block_dir [file join $::env(FLOW_DIR) $block]
file mkdir $results_dir $reports_dir

# Checks that read a tool's own messages are kept apart from the flow.
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# LIBRARIES
proc read_physical {} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}

# With the fast corner's libraries given, the session times both corners, so
# that hold is repaired where it is tightest.
proc read_timing {} {
  if {![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq ""} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# CONSTRAINTS
# What read_sdc prints is kept for the constraint check of the stage.
set constraint_log ""

# Once the clock tree is built (clock_tree_built), port delays count from the
# mean arrival at the registers and every clock is propagated. The register
# nearest the mean is picked as the constraints are read, so behind the tree
# a stage reads them only once its wires have parasitics.
set clock_tree_built 0

proc read_constraints {} {
  with_output_to_variable ::constraint_log {
    read_sdc $::env(SDC_FILE)
  }
  puts $::constraint_log
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use $::env(DONT_USE_CELLS)
}

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  if {[info exists ::layer_resistance]} {
    foreach {layer resistance} $::layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

# ROUTING LAYERS
# The adjustment is one share for all signal layers, then pairs of layer and
# share for the layers that differ.
proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers [lindex $::layer_adjustment 0]
  foreach {layer share} [lrange $::layer_adjustment 1 end] {
    set_global_routing_layer_adjustment $layer $share
  }
}

# STAGES
proc load_netlist {netlist} {
  read_physical
  read_timing
  read_verilog $netlist
  link_design $::block
  set_wire_values
  read_constraints
}

proc load_stage {name} {
  read_timing
  read_db [file join $::results_dir $name.odb]
  set_wire_values
  if {!$::clock_tree_built} {
    read_constraints
  }
}

# Extracted parasitics reach the timer through a SPEF file.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef [file join $::results_dir $name.spef]
  read_spef [file join $::results_dir $name.spef]
}

# Hold repair with the weak delay cells freed. The router's tool can be told
# to pad only the ends that miss the margin, since its default also pads ends
# that meet it narrowly, and the quad took thousands of buffers for that.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  if {[info procs ::hook_hold_repair] ne ""} {
    ::hook_hold_repair $::hold_margin
  } else {
    repair_timing -hold -hold_margin $::hold_margin
  }
  set_dont_use $::hold_cells
}

# Setup and hold on extracted wires, with the edits routed and extracted
# again. The router's tool may do this in one step of its own. The weak delay
# cells are free for hold alone.
proc repair_routed {} {
  unset_dont_use $::hold_cells
  if {[info procs ::hook_routed_repair] ne ""} {
    ::hook_routed_repair $::setup_margin $::hold_margin $::platform_dir/rcx_patterns.rules
  } else {
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    detailed_route -verbose 1
    extract_for_timing 5_3_eco
  }
  set_dont_use $::hold_cells
}

proc save_stage {name} {
  write_db [file join $::results_dir $name.odb]
  write_def [file join $::results_dir $name.def]
}

# QUERIES
proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Areas in square microns of the standard cells and of the macros.
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  list $cells $macros
}

proc block_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master} {
  set found {}
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

# Instance names hold indexes such as u_value[2], so digits sort by value.
proc compare_names {a b} {
  string compare -nocase [natural_key [$a getName]] [natural_key [$b getName]]
}

proc natural_key {name} {
  set key ""
  foreach {match text digits} [regexp -all -inline {(\D*)(\d*)} $name] {
    append key $text
    if {$digits ne ""} {
      append key [format %08d [scan $digits %d]]
    }
  }
  return $key
}

# Cells without logic, left out of the netlists for the equivalence check.
set physical_cells {TAPCELL_ASAP7_75t_R}
