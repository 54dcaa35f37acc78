# SETTINGS
set top $::env(POWER_TOP)
set blocks $::env(POWER_BLOCKS)                  ;# pairs of instance and SPEF
set scope $::env(POWER_SCOPE)                    ;# the design's scope in the activity files
set windows $::env(POWER_WINDOWS)                ;# pairs of window name and SAIF or VCD, full load first
set most_idle_share 0.15                         ;# idle standard-cell power over full load
set least_annotated 95.0                         ;# percent of pins with simulated activity
set report_dir [expr {[info exists ::env(POWER_REPORTS)] ? $::env(POWER_REPORTS) : ""}]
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

# SRAM VIEWS
# The engine takes no activity on a net that a clocked arc of a macro drives,
# not even one set by hand, so the SRAMs' read data would draw no switching
# power. Their views are read from copies whose clock to read data arcs are
# combinational, which leaves every power table as it is.
proc read_view {path} {
  if {[file extension $path] ne ".lib"} {
    read_liberty $path
    return
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\smemory\s*\(} $text]} {
    read_liberty $path
    return
  }
  set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
  set handle [file tempfile copy]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
  file delete $copy
  puts "NOTE [file tail $path]: clocked read arcs read as combinational: $arcs"
}

# DESIGN
# The blocks stay hierarchical, so that each takes its own parasitics.
foreach lib $::env(POWER_LIBS) {
  read_view $lib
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

# The share counts the activity that power is computed with, pin by pin. The
# engine's own annotation report counts what the file set, and with the kit's
# SRAM views it missed every read data net. The engine also applies a file's
# activity only where its search from the inputs reaches, so a register loop
# that no input feeds (a toggle flop without a reset) keeps none and counts
# as missing.
proc annotated_pins {} {
  set annotated 0
  set missing {}
  set silent_macro_pins {}
  foreach leaf $::leaves {
    lassign $leaf instance level group
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin net] eq "NULL"} {
        continue
      }
      if {[lindex [get_property $pin activity] 2] in {saif vcd input user constant clock}} {
        incr annotated
        continue
      }
      lappend missing [get_full_name $pin]
      if {$group eq "Macro"} {
        lappend silent_macro_pins [get_full_name $pin]
      }
    }
  }
  return [list $annotated $missing $silent_macro_pins]
}

# POWER BY LEVEL
# Each leaf instance is put in its level (a block instance or the top) and in
# the report's group by the report's own rule: macro, then clock network, then
# sequential, then combinational. The sums must meet the design's totals.
set group_names {Sequential Combinational Clock Macro}
set levels {}
foreach {instance spef} $blocks {
  lappend levels $instance
}
lappend levels $top

proc level_of {name} {
  foreach {instance spef} $::blocks {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::top
}

set registers {}
foreach instance [all_registers -cells] {
  dict set registers [get_full_name $instance] 1
}

proc group_of {instance} {
  if {[get_property [get_property $instance liberty_cell] is_memory]} {
    return Macro
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return Clock
    }
  }
  if {[dict exists $::registers [get_full_name $instance]]} {
    return Sequential
  }
  return Combinational
}

set leaves {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  lappend leaves [list $instance [level_of [get_full_name $instance]] [group_of $instance]]
}

proc level_power {} {
  set power {}
  foreach level $::levels {
    foreach group $::group_names {
      dict set power $level $group 0.0
    }
  }
  foreach leaf $::leaves {
    lassign $leaf instance level group
    lassign [sta::instance_power $instance [sta::cmd_scene]] internal switching leakage total
    dict set power $level $group [expr {[dict get $power $level $group] + $total}]
  }
  return $power
}

# The engine charges an SRAM's internal power at its clock and enable pins
# alone, since it applies none that a view gives a bus, so internal power is
# the clock's here and switching power that of the read data nets.
proc sram_power {} {
  set rows {}
  foreach leaf $::leaves {
    lassign $leaf instance level group
    if {$group ne "Macro"} {
      continue
    }
    set clock_mhz 0.0
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
      if {[$pin net] ne "NULL" && [sta::is_clock $pin]} {
        set clock_mhz [expr {[lindex [get_property $pin activity] 0] / 2e6}]
      }
    }
    lappend rows [list $level [get_full_name $instance] [get_property $instance ref_name] $clock_mhz \
      {*}[sta::instance_power $instance [sta::cmd_scene]]]
  }
  return $rows
}

set report {}
set cells {}
set macro_power 0.0
foreach {name vcd} $windows {
  puts "\nWINDOW $name: $vcd"
  if {[file extension $vcd] eq ".saif"} {
    read_saif -scope $scope $vcd
  } else {
    read_vcd -scope $scope $vcd
  }
  lassign [annotated_pins] annotated missing silent_macro_pins
  if {$annotated + [llength $missing] == 0} {
    fault "$name: no pin has any activity"
    set share 0.0
  } else {
    set share [expr {100.0 * $annotated / ($annotated + [llength $missing])}]
    puts [format "FIGURE power_annotated_pct_%s %.1f" $name $share]
    if {$share < $least_annotated} {
      fault [format "%s: %.1f%% of pins have simulated activity, at least %.0f%% needed, %s first" $name $share \
        $least_annotated [lindex $missing 0]]
    }
  }
  if {[llength $silent_macro_pins]} {
    fault [format "%s: %d SRAM pins carry no simulated activity, %s first" $name [llength $silent_macro_pins] \
      [lindex $silent_macro_pins 0]]
  }
  set groups [power_groups]
  if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
    fault "$name: the power report could not be read"
    continue
  }
  set standard [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  dict set cells $name $standard
  if {$report_dir ne ""} {
    set power [level_power]
    foreach group $group_names {
      set sum [tcl::mathop::+ {*}[lmap level $levels {dict get $power $level $group}]]
      if {abs($sum - [dict get $groups $group]) > 1e-3 * [dict get $groups Total]} {
        fault [format "%s: the %s power by level adds up to %.4g W, not %.4g W" $name $group $sum [dict get $groups $group]]
      }
    }
    dict set report $name [list $share $groups $power [sram_power]]
  }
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

# REPORT
proc milliwatts {watts} {
  format %9.3f [expr {1e3 * $watts}]
}

if {$report_dir ne ""} {
  file mkdir $report_dir
  set file [open [file join $report_dir power.rpt] w]
  puts $file "Standard-cell power of $top, idle window against full load"
  puts $file "Corner: $::env(POWER_CORNER)"
  puts $file "Workload: $::env(POWER_WORKLOAD)"
  foreach {name from to} $::env(POWER_SPANS) {
    puts $file [format "Window %-5s %8.1f to %8.1f ns" $name $from $to]
  }
  puts $file "Netlists: $::env(POWER_NETLISTS)"
  puts $file "Parasitics: $::env(POWER_TOP_SPEF) for $top"
  foreach {instance spef} $blocks {
    puts $file "  and $spef for $instance"
  }
  puts $file ""
  dict for {name entry} $report {
    lassign $entry share groups power srams
    puts $file "Window $name: [format %.1f $share]% of pins annotated from [dict get $windows $name]"
    puts $file [format "%-14s %10s %13s %9s %9s %9s %9s" level Sequential Combinational Clock Macro cells total]
    foreach level $levels {
      set row {}
      set standard 0.0
      foreach group $group_names {
        lappend row [milliwatts [dict get $power $level $group]]
        if {$group ne "Macro"} {
          set standard [expr {$standard + [dict get $power $level $group]}]
        }
      }
      set total [expr {$standard + [dict get $power $level Macro]}]
      puts $file [format "%-14s %10s %13s %9s %9s %9s %9s" $level {*}$row [milliwatts $standard] [milliwatts $total]]
    }
    set row [lmap group $group_names {milliwatts [dict get $groups $group]}]
    puts $file [format "%-14s %10s %13s %9s %9s %9s %9s" design {*}$row \
      [milliwatts [expr {[dict get $groups Total] - [dict get $groups Macro]}]] [milliwatts [dict get $groups Total]]]
    puts $file "(mW; cells is every group but Macro; design is the power report's own total)"
    puts $file ""
    if {[llength $srams]} {
      puts $file "SRAMs in window $name"
      puts $file [format "%-10s %-38s %-16s %9s %9s %9s %9s %9s" level instance cell "clock MHz" clock read \
        leakage total]
      set sums {0.0 0.0 0.0 0.0}
      foreach level $levels {
        foreach row $srams {
          lassign $row row_level instance cell clock_mhz internal switching leakage total
          if {$row_level ne $level} {
            continue
          }
          if {[string first "$level/" $instance] == 0} {
            set instance [string range $instance [string length "$level/"] end]
          }
          puts $file [format "%-10s %-38s %-16s %9.1f %9s %9s %9s %9s" $level $instance $cell $clock_mhz \
            [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total]]
          set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
        }
      }
      puts $file [format "%-10s %-38s %-16s %9s %9s %9s %9s %9s" all "[llength $srams] SRAMs" "" "" \
        {*}[lmap sum $sums {milliwatts $sum}]]
      puts $file "(mW; clock is the internal power at the clock and enable pins, read the switching power of the"
      puts $file "read data nets; the view's internal power on the address and write data buses is not applied)"
      puts $file ""
    }
  }
  if {[info exists ratio]} {
    puts $file [format "Idle standard-cell power: %.1f%% of full load (limit %.0f%%)" [expr {100 * $ratio}] \
      [expr {100 * $most_idle_share}]]
  }
  if {$macro_power > 0} {
    puts $file "Every figure is an estimate: the SRAMs' pin loads and macro power rest on their typical-only models."
  }
  close $file
  puts "REPORT [file join $report_dir power.rpt]"
}
finish
