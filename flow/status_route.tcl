source [file join $::env(FLOW_DIR) common.tcl]
source [file join $block_dir setup.tcl]

# SCRATCH COPY
# The router's incremental mode moves neighbouring wires and clock trunks,
# and neither FIXED wires nor dont_touch stop it. Every net whose pins did not
# change, clock and power included, therefore becomes a special net here,
# its wires drawn again as special shapes, so that the router sees them only
# as obstructions. Only the changed nets are routed, and their wiring is
# joined back into the edited layout afterwards. The edited layout comes
# from its DEF, with the stubs that the trim cut, and a DEF carries no core
# area.
read_physical
read_def [file join $results_dir status_trimmed.def]
set top [ord::get_db_block]
set core [open [file join $results_dir status_core.txt]]
$top setCoreArea [odb::Rect {*}[read $core]]
close $core

set changed [dict create]
set listing [open [file join $results_dir status_nets.txt]]
foreach line [split [read $listing] \n] {
  if {[llength $line] >= 2} {
    dict set changed [lindex $line 0] [lrange $line 1 end]
  }
}
close $listing

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      if {[$::shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$::shape getTechVia] {*}[$::shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$::shape getVia] {*}[$::shape getViaXY] NONE
      }
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
foreach net [$top getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "status: $held nets held as $held_shapes special shapes"

# BRANCHES
# A net that gains loads keeps all of its wire, held here as special shapes
# of its own. It is routed from the old pin nearest its new loads to them,
# and the branch joins its wire at that pin.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set anchors [dict create]
foreach {name entry} $changed {
  if {[lindex $entry 0] ne "gained"} {
    continue
  }
  set net [$top findNet $name]
  set loads [lrange $entry 1 end]
  set points {}
  foreach load $loads {
    lappend points [centre [$top findInst [lindex $load 0]]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set candidates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $loads [list [$inst getName] [[$iterm getMTerm] getName]]] >= 0} {
      continue
    }
    lassign [centre $inst] ix iy
    lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $iterm]
  }
  if {$candidates eq "" || [llength [$net getBTerms]] > 0} {
    error "status: $name has no pin of a cell to branch from"
  }
  set candidates [lmap candidate [lsort -real -index 0 $candidates] {lindex $candidate 1}]
  foreach iterm [lrange $candidates 1 end] {
    $iterm disconnect
  }
  dict set anchors $name [list $net $candidates 0]
  set count [hold_wire $net]
  set anchor [lindex $candidates 0]
  puts "status: $name branches from [[$anchor getInst] getName] [[$anchor getMTerm] getName] to [llength $loads] new loads ($count shapes held)"
}
puts "status: [dict size $changed] nets to route"

# ROUTE
# New wiring stays on M2 to M4 and the vias between them. Antenna faults are
# cured by metal alone, since a diode is a base-layer cell.
set_routing_layers -signal M2-M4 -clock M2-M4
# Faults that the scratch copy makes by itself (a held wire that touches an
# old pin left off its net) are read before the route, and only faults beyond
# them count. Where the router finds no way into an anchor pin, or leaves a
# fault on a branch, the branch moves to the next pin of its net.
proc faults {file} {
  drt::check_drc -output_file $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match kind sources box} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]+)} $text] {
    lappend found [list [string trim $kind] [lsort [split [string trim $sources]]] [string trim $box]]
  }
  return $found
}

# A pin that a moved branch leaves behind is one more fault of the scratch
# copy: a short or small area on M1 between the held wire and the pin. The
# fixed layout is checked in full afterwards.
proc left_pin {fault} {
  lassign $fault kind sources box
  if {$kind ni {Short {Min Area}} || ![string match "* on Layer M1" $box]} {
    return 0
  }
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source match name] && ![dict exists $::anchors $name]} {
      return 0
    }
  }
  return 1
}

proc move_branch {name} {
  lassign [dict get $::anchors $name] net candidates index
  if {$index + 1 >= [llength $candidates]} {
    error "status: no pin of $name lets its branch in cleanly"
  }
  [lindex $candidates $index] disconnect
  set next [lindex $candidates [incr index]]
  $next connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::anchors $name [list $net $candidates $index]
  puts "status: $name branches from [[$next getInst] getName] [[$next getMTerm] getName] instead"
}

set scratch_faults [faults [file join $reports_dir status_scratch_drc.rpt]]
puts "status: [llength $scratch_faults] faults of the scratch copy itself"
for {set attempt 1} {$attempt <= 8} {incr attempt} {
  global_route -verbose
  if {[catch {with_output_to_variable route_log {
    detailed_route -bridge_antennas -verbose 1 -output_drc [file join $reports_dir status_route_drc.rpt]
  }} failure]} {
    puts $route_log
    set moved 0
    foreach {match inst pin} [regexp -all -inline {No access point for (\S+)/(\S+) } "$route_log $failure"] {
      dict for {name anchor} $anchors {
        lassign $anchor net candidates index
        set iterm [lindex $candidates $index]
        if {[[$iterm getInst] getName] eq $inst && [[$iterm getMTerm] getName] eq $pin} {
          move_branch $name
          incr moved
        }
      }
    }
    if {$moved == 0} {
      error "status: route failed: $failure"
    }
    continue
  }
  puts $route_log
  set left {}
  foreach fault [faults [file join $reports_dir status_route_check.rpt]] {
    if {[lsearch -exact $scratch_faults $fault] < 0 && ![left_pin $fault]} {
      lappend left $fault
    }
  }
  if {$left eq ""} {
    break
  }
  set moved {}
  foreach fault $left {
    puts "status: fault left: $fault"
    foreach source [lindex $fault 1] {
      if {[regexp {^net:(.*)$} $source match name] && [dict exists $anchors $name] && [lsearch $moved $name] < 0} {
        lappend moved $name
      }
    }
  }
  if {$moved eq ""} {
    error "status: [llength $left] faults left on new nets"
  }
  foreach name $moved {
    move_branch $name
  }
}
if {$left ne ""} {
  error "status: [llength $left] faults left after $attempt routes"
}

write_def [file join $results_dir status_scratch.def]
