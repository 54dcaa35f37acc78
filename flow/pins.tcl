# PORTS
proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Ports that no group names are left for another edge, and the clock pin
# goes to the middle of its edge.
proc ordered_ports {groups clock} {
  set left [lsort -command compare_port_names [signal_ports]]
  set ordered {}
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      set remaining {}
      foreach name $left {
        if {[string match $pattern $name] && $name ne $clock} {
          lappend ordered $name
        } else {
          lappend remaining $name
        }
      }
      set left $remaining
    }
  }
  if {$clock eq ""} {
    return $ordered
  }
  linsert $ordered [expr {[llength $ordered] / 2}] $clock
}

proc compare_port_names {a b} {
  string compare [natural_key $a] [natural_key $b]
}

# Stretches of the edge, in microns along it, that supply wires of a layer
# cover where they meet the edge.
proc strap_spans {layer edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch $edge {
          east  { set touches [expr {[$box xMax] >= [$die xMax]}] }
          west  { set touches [expr {[$box xMin] <= [$die xMin]}] }
          north { set touches [expr {[$box yMax] >= [$die yMax]}] }
          south { set touches [expr {[$box yMin] <= [$die yMin]}] }
        }
        if {!$touches} {
          continue
        }
        if {$edge eq "east" || $edge eq "west"} {
          lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
        } else {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

proc clear_of {position spans clearance} {
  foreach span $spans {
    lassign $span low high
    if {$position > $low - $clearance && $position < $high + $clearance} {
      return 0
    }
  }
  return 1
}

# EDGE PINS
# Pins stand at an even pitch in the order of their groups, over the edge or
# over a stretch of it centred at a point when a pitch is given. They
# alternate between two layers, and one that meets a supply strap takes the
# other layer or moves by a few nanometres.
proc place_edge_pins {edge groups clock layers margin {centre ""} {pitch ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set ports [ordered_ports $groups $clock]
  if {$edge eq "east" || $edge eq "west"} {
    set low [expr {[microns [$die yMin]] + $margin}]
    set high [expr {[microns [$die yMax]] - $margin}]
  } else {
    set low [expr {[microns [$die xMin]] + $margin}]
    set high [expr {[microns [$die xMax]] - $margin}]
  }
  if {$pitch ne "" && ([llength $ports] - 1) * $pitch < $high - $low} {
    set half [expr {([llength $ports] - 1) * $pitch / 2}]
    set low [expr {max($low, $centre - $half)}]
    set high [expr {min($high, $low + 2 * $half)}]
  }
  set pitch [expr {($high - $low) / ([llength $ports] - 1)}]

  set spans {}
  foreach layer $layers {
    dict set spans $layer [strap_spans $layer $edge]
  }
  set clearance 0.1
  set step 0.01
  set moved 0
  set index 0
  foreach name $ports {
    set position [expr {$low + $index * $pitch}]
    set choices [list [lindex $layers [expr {$index % 2}]] [lindex $layers [expr {1 - $index % 2}]]]
    set layer ""
    for {set shift 0.0} {$shift < $pitch / 2 && $layer eq ""} {set shift [expr {$shift + $step}]} {
      foreach offset [list $shift [expr {-$shift}]] {
        foreach choice $choices {
          if {$layer eq "" && [clear_of [expr {$position + $offset}] [dict get $spans $choice] $clearance]} {
            set layer $choice
            set position [expr {$position + $offset}]
          }
        }
      }
    }
    if {$layer eq ""} {
      error "pins: no room for $name near $position um"
    }
    if {$layer ne [lindex $choices 0]} {
      incr moved
    }
    switch $edge {
      east  { set location [list [microns [$die xMax]] $position] }
      west  { set location [list [microns [$die xMin]] $position] }
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um at %.3f um, %d moved off straps" \
    [llength $ports] $edge $low $high $pitch $moved]
}
