# Each check stops the stage with an error, so that make fails on it.

# MACROS
# A macro must be placed and fixed, inside the core, on the placement grid
# and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [dbu 0.001]
  set faults {}
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $step || [$box yMin] % $step} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "check: [llength $macros] macros legal"
}

# SUPPLIES
# Every supply pin must be on its net, and each net must form one grid.
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "unconnected supply pins: [llength $faults], such as [lrange $faults 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "check: every supply pin connected, grids whole"
}

# PINS
proc check_pins_on_edge {edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
      continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
      lappend faults "[$bterm getName] has no pin"
      continue
    }
    set box [$pin getBBox]
    set side [pin_side $box $die]
    if {[lsearch -exact $edge $side] < 0} {
      lappend faults "[$bterm getName] on $side"
    }
  }
  if {[llength $faults]} {
    error "pins off their edge: [llength $faults], such as [lrange $faults 0 9]"
  }
  puts "check: every pin on the $edge edge"
}

proc pin_side {box die} {
  if {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

# CONSTRAINTS
# Names that match nothing show in what read_sdc printed, and an endpoint
# without a constraint fails the stage.
proc check_constraints {} {
  set unmatched [constraint_faults $::constraint_log]
  if {[llength $unmatched]} {
    error "constraints that match nothing:\n  [join $unmatched "\n  "]"
  }
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints
  }
  puts $text
  if {[regexp {(\d+) unconstrained endpoint} $text -> count] && $count > 0} {
    error "$count unconstrained endpoints"
  }
  puts "check: constraints match, every endpoint timed"
}

# The tool hook knows its own messages; without it, the timer's usual words
# for a name that is not found are taken.
proc constraint_faults {log} {
  if {[info procs ::hook_constraint_faults] ne ""} {
    return [::hook_constraint_faults $log]
  }
  set faults {}
  foreach line [split $log "\n"] {
    if {[regexp -nocase {not found} $line]} {
      lappend faults $line
    }
  }
  return $faults
}

# REPORTS
proc report_floorplan {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set taps 0.0
  set spares 0.0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      set taps [expr {$taps + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + $area}]
      incr spare_count
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set out [open $file w]
  puts $out [format "die        %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  puts $out [format "core       %.3f x %.3f um at (%.3f %.3f)" [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]]]
  puts $out [format "cells      %.1f um2" $cells]
  puts $out [format "spares     %.1f um2 in %d cells" $spares $spare_count]
  puts $out [format "taps       %.1f um2" $taps]
  puts $out [format "macros     %.1f um2" $macros]
  puts $out [format "utilization %.1f %%" [expr {100 * ($cells + $spares + $taps + $macros) / $core_area}]]
  close $out
  puts [read [open $file]]
}

proc threshold_mix {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  list $total $counts
}

# Worst setup slack at the registers of each unit, named by the first part
# of the register's instance name with its indexes folded.
proc unit_slacks {} {
  set worst [dict create]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set instance [get_full_name [get_property $pin instance]]
    if {![regexp {^([^.]+)\.} $instance -> unit]} {
      set unit (top)
    }
    regsub -all {\[\d+\]} $unit {[*]} unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  set text "\nworst setup slack by unit\n"
  foreach unit [lsort [dict keys $worst]] {
    append text [format "  %-24s %8.1f\n" $unit [dict get $worst $unit]]
  }
  return $text
}

proc report_global {file} {
  with_output_to_variable text {
    report_design_area
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
  }
  append text [unit_slacks]
  lassign [threshold_mix] total counts
  append text "\nstandard cells $total:"
  dict for {flavour count} $counts {
    append text [format " %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  append text "\n"
  set out [open $file w]
  puts $out $text
  close $out
  puts $text
}

# CLOCK GATES
# Every clock gate takes the scan enable as its test enable, through buffers
# and pairs of inverters at most, so that shifting passes every clock. A tie
# cell or any other driver fails the stage.
proc check_gate_test_enables {port} {
  set block [ord::get_db_block]
  set faults {}
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set source [enable_source [[$inst findITerm SE] getNet]]
    if {$source ne $port} {
      lappend faults "[$inst getName] ($source)"
    }
  }
  if {[llength $faults]} {
    error "clock gates whose test enable is not $port: [llength $faults], such as [lrange $faults 0 9]"
  }
  puts "check: $gates clock gates, each test enable on $port"
}

proc enable_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set name [[lindex $bterms 0] getName]
      return [expr {$inverted ? "inverted $name" : $name}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver on [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return "$master [$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "no net"
}

# CLOCK TREE REPORT
# Sinks are found by following each clock port through buffers, inverters and
# gates. A sink belongs to the branch of the first gate named in branch_gates
# that it lies behind, and to the port's own name otherwise.
proc clock_sinks {port} {
  set found {}
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet] $port]
  while {[llength $pending]} {
    set pending [lassign $pending net branch]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list $iterm macro]
      } elseif {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && $pin eq "CLK")} {
        set next $branch
        if {[info exists ::branch_gates] && [$inst getName] in $::branch_gates} {
          set next [$inst getName]
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet] $next
          }
        }
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        lappend found [list $iterm $branch]
      }
    }
  }
  return $found
}

# Early and late arrival of the rising clock edge at a pin in one corner.
proc edge_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  list $early $late
}

proc report_clock_tree {file} {
  set text ""
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach port $::clock_ports {
      set times {}
      foreach sink [clock_sinks $port] {
        lassign $sink iterm branch
        set inst [$iterm getInst]
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
        set pair [edge_arrival $pin $corner]
        if {$pair ne ""} {
          dict lappend times $branch $pair
        }
      }
      dict for {branch pairs} $times {
        set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]] / [llength $pairs]}]
        append text [format "%-5s %-9s %-36s sinks %5d  early min %6.1f  midway mean %6.1f  late max %6.1f ps\n" \
          $corner $port $branch [llength $pairs] $earliest $mean $latest]
      }
    }
  }
  with_output_to_variable latency {
    report_clock_latency
    report_clock_skew
  }
  append text $latency
  set out [open $file w]
  puts $out $text
  close $out
  puts $text
}

# ROUTING
# Overflow from the final congestion table of a global route, or from its
# last overflow line; a log with neither fails.
proc route_overflow {log} {
  set total [regexp -all -inline {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
  if {[llength $total]} {
    return [lindex $total end]
  }
  set lines [regexp -all -inline {Overflow: (\d+) tracks} $log]
  if {[llength $lines]} {
    return [lindex $lines end]
  }
  error "global route: no overflow figure in its log"
}

# Markers that the router wrote to its report; a missing report fails.
proc route_markers {file} {
  if {![file exists $file]} {
    error "detailed route: no report $file"
  }
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
