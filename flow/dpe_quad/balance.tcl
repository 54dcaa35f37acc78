# BALANCE
# A tile's registers see the edge at its clock pin's arrival plus the
# latency of the tile's tree, which its timing view gives as the earliest
# and latest clock tree path for the slew at the pin. The earliest is an
# SRAM's, which the tile clocks ahead of its registers, so the latest
# register of the tiles is held against the latest of the spine, both late
# at the slow corner, and buffers go into the root of the earlier side until
# the two agree.
proc view_table {text timing_type} {
  set pattern [string map [list @TYPE@ $timing_type] {timing_type : @TYPE@;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "clock: no $timing_type in the tile's view"
  }
  list $template [split $values ,]
}

proc view_latency {file pin slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in $file"
  }
  set result {}
  foreach timing_type {min_clock_tree_path max_clock_tree_path} {
    lassign [view_table [string range $text $start end] $timing_type] template values
    set pattern [string map [list @TEMPLATE@ $template] {lu_table_template\(@TEMPLATE@\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock: no template $template in $file"
    }
    set index [split $index ,]
    set found [lindex $values end]
    for {set k 1} {$k < [llength $index]} {incr k} {
      if {$slew <= [lindex $index $k]} {
        set low [lindex $index $k-1]
        set share [expr {($slew - $low) / ([lindex $index $k] - $low)}]
        set found [expr {[lindex $values $k-1] + $share * ([lindex $values $k] - [lindex $values $k-1])}]
        break
      }
    }
    lappend result $found
  }
  return $result
}

proc view_file {variable} {
  foreach file $::env($variable) {
    if {[string match *${::tile_master}_*.lib $file]} {
      return $file
    }
  }
  error "clock: no timing view of $::tile_master in $variable"
}
set tile_views [dict create slow [view_file LIB_FILES] fast [view_file FAST_LIB_FILES]]

# The stage that sources this file says how its wires get their parasitics
# (estimate_wires).
proc late_arrival {pin corner} {
  lindex [edge_arrival $pin $corner] 1
}

proc tile_latest {corner} {
  set latest 0.0
  foreach macro [block_macros] {
    set sta_pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == $::tile_clock_pin"]
    set slew [get_property $sta_pin slew_max_rise]
    lassign [view_latency [dict get $::tile_views $corner] $::tile_clock_pin $slew] early late
    set latest [expr {max($latest, [late_arrival $sta_pin $corner] + $late)}]
  }
  return $latest
}

proc spine_latest {corner} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set time [late_arrival $pin $corner]
    if {$time ne ""} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

proc balance_gap {} {
  expr {[tile_latest slow] - [spine_latest slow]}
}

set block [ord::get_db_block]
set row_step [dbu 0.27]
set line 0
set gap [balance_gap]
puts [format "clock: tiles' latest register %.1f ps after the spine's" $gap]
while {abs($gap) > $balance_tolerance && $line < 40} {
  set root [expr {$gap > 0 ? "clock_spine_root" : "clock_trunk_root"}]
  set inst [$block findInst $root]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root/A] \
    -location [list [microns $x] [microns [expr {$y + $row_step * (1 + $line % 3)}]]] \
    -buffer_name clock_delay -net_name clock_delay_net]
  estimate_wires
  set last $gap
  set gap [balance_gap]
  incr line

  # A buffer that overshoots by more than the gap that it closed goes again.
  if {abs($gap) > abs($last)} {
    remove_buffers $buffer
    estimate_wires
    set gap $last
    incr line -1
    break
  }
}
detailed_placement
estimate_wires
puts [format "clock: %d delay buffers, tiles' latest register %.1f ps after the spine's at the slow corner, %.1f ps at the fast one" \
  $line $gap [expr {[tile_latest fast] - [spine_latest fast]}]]
