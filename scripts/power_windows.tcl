# SETTINGS
set top $::env(POWER_TOP)
set blocks $::env(POWER_BLOCKS)                  ;# pairs of instance and SPEF
set scope $::env(POWER_SCOPE)                    ;# the design's scope in the activity files
set windows $::env(POWER_WINDOWS)                ;# pairs of window name and SAIF or VCD, full load first
set most_idle_share 0.15                         ;# idle standard-cell power over full load
set least_annotated 95.0                         ;# percent of pins with simulated activity
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc finish {} {
  puts "POWER [expr {[llength $::faults] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $::faults] ? 1 : 0}]
}

set inputs [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_TOP_SPEF) $::env(POWER_SDC)]
foreach {instance spef} $blocks {
  lappend inputs $spef
}
foreach {name vcd} $windows {
  lappend inputs $vcd
}
foreach path $inputs {
  if {![file exists $path]} {
    fault "missing file $path"
  }
}
if {[llength $faults]} {
  finish
}

# DESIGN
# The blocks stay hierarchical, so that each takes its own parasitics.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $top

sta::redirect_string_begin
read_spef $::env(POWER_TOP_SPEF)
foreach {instance spef} $blocks {
  read_spef -path $instance $spef
}
set spef_log [sta::redirect_string_end]
set lost 0
foreach line [split $spef_log "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    incr lost
  }
}
if {$lost} {
  fault "parasitics: $lost lines were not read, so parts of their nets carry no wires"
}

# Port delays do not enter power, so the SDC is read as before the tree,
# which spares the search for the mean clock arrival.
set clock_tree_built 0
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# WINDOWS
# Standard-cell power is every group but the macros (the SRAMs). Their pin
# capacitance still loads the nets that drive them.
proc power_groups {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  puts $text
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  return $groups
}

proc annotated_percent {} {
  sta::redirect_string_begin
  report_activity_annotation
  set text [sta::redirect_string_end]
  puts $text
  set annotated 0
  set missing ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*unannotated\s+(\d+)\s*$} $line -> count]} {
      set missing $count
    } elseif {[regexp {^\s*(saif|vcd|input|user|constant|clock)\s+(\d+)\s*$} $line -> kind count]} {
      incr annotated $count
    }
  }
  if {$missing eq "" || $annotated + $missing == 0} {
    return ""
  }
  expr {100.0 * $annotated / ($annotated + $missing)}
}

set cells {}
set macro_power 0.0
foreach {name vcd} $windows {
  puts "\nWINDOW $name: $vcd"
  if {[file extension $vcd] eq ".saif"} {
    read_saif -scope $scope $vcd
  } else {
    read_vcd -scope $scope $vcd
  }
  set share [annotated_percent]
  if {$share eq ""} {
    fault "$name: the activity annotation report could not be read"
  } else {
    puts [format "FIGURE power_annotated_pct_%s %.1f" $name $share]
    if {$share < $least_annotated} {
      fault [format "%s: %.1f%% of pins have simulated activity, at least %.0f%% needed" $name $share $least_annotated]
    }
  }
  set groups [power_groups]
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    fault "$name: the power report could not be read"
    continue
  }
  set standard [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  dict set cells $name $standard
  set macro_power [expr {$macro_power + [dict get $groups Macro]}]
  puts [format "FIGURE cell_power_mw_%s %.3f" $name [expr {1e3 * $standard}]]
  puts [format "FIGURE macro_power_mw_%s %.3f" $name [expr {1e3 * [dict get $groups Macro]}]]
}

lassign [dict keys $cells] full idle
if {[dict size $cells] == 2 && [dict get $cells $full] > 0} {
  set ratio [expr {[dict get $cells $idle] / [dict get $cells $full]}]
  puts [format "FIGURE idle_power_pct %.1f" [expr {100 * $ratio}]]
  if {$macro_power > 0} {
    puts "NOTE an estimate: the switching power of nets into the SRAMs rests on their typical-only models"
  }
  if {$ratio > $most_idle_share} {
    fault [format "idle standard-cell power is %.1f%% of full load, at most %.0f%%" [expr {100 * $ratio}] [expr {100 * $most_idle_share}]]
  }
} else {
  fault "no ratio: both windows need a standard-cell power"
}
finish
