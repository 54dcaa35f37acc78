source [file join $::env(FLOW_DIR) common.tcl]
source [file join $block_dir setup.tcl]

# START
# Release 2.1's routed level, rebuilt and compared with its committed
# base-layer digest before this stage runs.
read_physical
read_db [file join $::env(STATUS_START) 6_final.odb]
source $::env(STATUS_PLAN)
source $::env(COPY_PLAN)
set top [ord::get_db_block]

proc status_net {name} {
  set net [$::top findNet $name]
  if {$net eq "NULL"} {
    if {![string match status_* $name] && ![string match copy_* $name]} {
      error "status: no net $name"
    }
    set net [odb::dbNet_create $::top $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Nets whose pins change, by what happens to their wires: new nets are
# routed, nets that gain a load keep their wires and gain a branch, and nets
# that lose a load lose their wires and are routed anew with the pins left.
set changed [dict create]
set new_loads [dict create]
set lost_pins [dict create]
proc fresh {name} {
  expr {[string match status_* $name] || [string match copy_* $name]}
}
proc mark {net kind} {
  set name [$net getName]
  if {![dict exists $::changed $name] || $kind eq "new"} {
    dict set ::changed $name $kind
  }
}

# SPARE GATES
# Each used spare leaves its tie net, is freed from the hold that keeps
# repair off the spares, and keeps its name, so that the spare map and the
# base-layer digest still find it.
foreach gate [concat $status_gates $copy_gates] {
  lassign $gate name output inputs
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    error "status: no spare $name"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    error "status: spare $name is not fixed in place"
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {[$old getName] eq $net_name} {
        continue
      }
      $old setDoNotTouch 0
      $iterm disconnect
      mark $old lost
    }
    set net [status_net $net_name]
    $net setDoNotTouch 0
    $iterm connect $net
    mark $net [expr {[fresh $net_name] ? "new" : [string match spare_* $net_name] ? "lost" : "gained"}]
    dict lappend new_loads $net_name [list $name $pin]
  }
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] ne "NULL"} {
    error "status: spare $name already drives [[$iterm getNet] getName]"
  }
  set net [status_net $output]
  $iterm connect $net
  mark $net new
  puts "status: $name [[$inst getMaster] getName] drives $output"
}

# STICKY REGISTERS
# Their old next-state gates keep their inputs and lose their only load.
foreach {kind name} $status_sticky {
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    error "status: no register $name"
  }
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  mark $old lost
  set net [status_net [dict get $status_outputs $kind]]
  $iterm connect $net
  puts "status: $name D from [$old getName] to [$net getName]"
}

# COPY GATES
# The copies' next-state gates keep their cells and move pins to the write
# value and to the new enables. A net that loses such a pin keeps its other
# loads.
foreach move $copy_moves {
  lassign $move name pin net_name
  set inst [$top findInst $name]
  if {$inst eq "NULL"} {
    error "status: no gate $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] eq $net_name} {
    error "status: $name $pin is not connected as the plan expects"
  }
  set box [$iterm getBBox]
  dict lappend lost_pins [$old getName] [list $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $old setDoNotTouch 0
  $iterm disconnect
  mark $old lost
  set net [status_net $net_name]
  $net setDoNotTouch 0
  $iterm connect $net
  mark $net [expr {[fresh $net_name] ? "new" : "gained"}]
  if {![fresh $net_name]} {
    dict lappend new_loads $net_name [list $name $pin]
  }
}

# WIRES
# A tie net that swaps loads is routed anew, like a net that lost loads. A
# wire that is routed anew must lie below V4, whose masks are reused. A net
# wired above M4 that lost a copy gate's pin keeps its wire instead, and
# loses only the stub to that pin, which flow/status_trim.py cuts back to the
# first junction; the route holds it like any unchanged net.
proc top_level {wire} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set top 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}
set trims [open [file join $results_dir status_trims.txt] w]
foreach {name kind} $changed {
  set net [$top findNet $name]
  if {$kind eq "lost" && [$net getWire] ne "NULL"} {
    if {[top_level [$net getWire]] > 4} {
      if {![dict exists $lost_pins $name]} {
        error "status: $name would lose wire above M4"
      }
      set kept {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend kept [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      puts $trims [list $name [dict get $lost_pins $name] $kept]
      dict unset changed $name
      puts "status: $name keeps its wire above M4 and loses its stub"
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
}
close $trims
set listing [open [file join $results_dir status_nets.txt] w]
foreach {name kind} $changed {
  puts $listing [list $name $kind {*}[expr {$kind eq "gained" ? [dict get $new_loads $name] : {}}]]
}
close $listing
puts "status: [dict size $changed] nets change their pins"

# A DEF carries no core area, and the design's reaches beyond its rows.
set core [$top getCoreArea]
set out [open [file join $results_dir status_core.txt] w]
puts $out "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
close $out

write_db [file join $results_dir status_edit.odb]
write_def [file join $results_dir status_edit.def]
