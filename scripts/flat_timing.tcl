# SETTINGS
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set clock_name $::env(FLAT_CLOCK)
set blocks $::env(FLAT_BLOCKS)                   ;# pairs of instance and SPEF
set macro_cells $::env(FLAT_MACROS)              ;# patterns of the SRAM cells
set insertion_limit 590.0                        ;# ps, quad clock pin to any flop or SRAM clock pin
set skew_limit 100.0                             ;# ps, over every sink of the tiles and the spine
set judge_insertion [expr {[info exists ::env(FLAT_INSERTION)] && $::env(FLAT_INSERTION)}]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

foreach path [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "FAIL missing file $path"
    puts "FLAT $corner FAIL"
    exit 1
  }
}
foreach {instance spef} $blocks {
  if {![file exists $spef]} {
    puts "FAIL missing file $spef"
    puts "FLAT $corner FAIL"
    exit 1
  }
}

# DESIGN
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# PARASITICS
# Reports are caught by the reporter's own redirection throughout, because
# with_output_to_variable loses the path of read_spef -path. A node that the
# reader cannot place leaves its net without part of its wires, which fails
# the run.
sta::redirect_string_begin
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $blocks {
  read_spef -path $instance $spef
}
set spef_log [sta::redirect_string_end]
set lost {}
foreach line [split $spef_log "\n"] {
  if {[regexp {^Warning.*pin (\S+?)(:\d+)? not found} $line -> name]} {
    dict incr lost $name
  } elseif {[regexp {^(Warning|Error)} $line]} {
    fault "parasitics: $line"
  }
}
dict for {name count} $lost {
  fault "parasitics: $count nodes of $name not found in the netlist"
}

# Drivers whose net, or part of it, has no extracted wires. An output that
# drives nothing, such as an unused carry, has no wires to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] < 2 && ![llength [get_ports -quiet -of_objects $net]]} {
      continue
    }
  }
  lappend bare $name
}
if {[llength $bare]} {
  fault "parasitics: [llength $bare] driver or load pins without extracted wires, such as [lrange $bare 0 4]"
}

# CONSTRAINTS
# The SDC's port delays count from the mean arrival at the registers, which
# it finds only with the tree built.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REGIONS
proc region_of {name} {
  foreach {instance spef} $::blocks {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return spine
}

set regions [list spine]
foreach {instance spef} $blocks {
  lappend regions $instance
}

# SLACK BY REGION
# Each endpoint, register data pin or output port, counts for the region that
# holds it, so paths between the spine and a tile count for the capturing side.
# The overall figure takes every endpoint, clock gate enables included.
set endpoints [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  dict lappend endpoints [region_of [get_full_name $pin]] $pin
}

proc worst_slack_to {pins kind} {
  set worst ""
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  foreach path [find_timing_paths -path_delay $kind {*}$to -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set table {}
puts [format "%-12s %10s %10s" region "setup ps" "hold ps"]
foreach kind {max min} check {setup hold} {
  set overall [worst_slack_to {} $kind]
  if {$overall eq ""} {
    fault "$check: no timed path"
  } elseif {$overall < 0} {
    fault [format "%s: %.1f ps at %s" $check $overall $corner]
  }
  foreach region $regions {
    if {![dict exists $endpoints $region]} {
      fault "$check: no endpoint in $region"
      continue
    }
    set slack [worst_slack_to [dict get $endpoints $region] $kind]
    if {$slack eq ""} {
      fault "$check: no timed path into $region"
      continue
    }
    dict set table $region $check $slack
    figure flat_${check}_slack_ps_${corner}_$region $slack
    if {$slack < 0} {
      fault [format "%s: %.1f ps into %s at %s" $check $slack $region $corner]
    }
  }
  if {$overall ne ""} {
    figure flat_${check}_slack_ps_$corner $overall
  }
}
foreach region $regions {
  if {[dict exists $table $region setup] && [dict exists $table $region hold]} {
    puts [format "%-12s %10.1f %10.1f" $region [dict get $table $region setup] [dict get $table $region hold]]
  }
}

# CLOCK INSERTION
# The rising edge's late arrival at every flop and SRAM clock pin of the core
# clock, from the quad's clock pin. Clock gates are no sinks. Skew is the
# spread of those arrivals over the whole quad, and the spread of the early
# arrivals is shown beside it.
if {!$judge_insertion} {
  puts "FLAT $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc is_macro {cell} {
  foreach pattern $::macro_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

set head "($clock_name ^) r "
set sinks {}
set macros {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fault "insertion: no rising arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  set region [region_of $name]
  dict lappend sinks $region [list $early $late]
  if {[is_macro $cell]} {
    lappend macros [list $name $cell $early $late]
  }
}

set all_early {}
set all_late {}
puts ""
puts [format "%-12s %6s %10s %10s %10s %10s" region sinks "early min" "late min" "late mean" "late max"]
foreach region $regions {
  if {![dict exists $sinks $region]} {
    fault "insertion: no $clock_name sink in $region"
    continue
  }
  set early [lmap pair [dict get $sinks $region] {lindex $pair 0}]
  set late [lmap pair [dict get $sinks $region] {lindex $pair 1}]
  lappend all_early {*}$early
  lappend all_late {*}$late
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set latest [tcl::mathfunc::max {*}$late]
  puts [format "%-12s %6d %10.1f %10.1f %10.1f %10.1f" $region [llength $late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] $mean $latest]
  figure flat_insertion_ps_$region $latest
}

puts ""
puts [format "%-60s %-18s %8s %8s" "SRAM clock pin" cell early late]
foreach macro [lsort -index 0 $macros] {
  lassign $macro name cell early late
  puts [format "%-60s %-18s %8.1f %8.1f" $name $cell $early $late]
  if {$late > $insertion_limit} {
    fault [format "insertion: %.1f ps at %s, over %.0f ps" $late $name $insertion_limit]
  }
}
if {[llength $macros]} {
  figure flat_sram_insertion_max_ps [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
} else {
  fault "insertion: no SRAM clock pin found"
}

if {[llength $all_late]} {
  set latest [tcl::mathfunc::max {*}$all_late]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$all_late]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
  figure flat_insertion_max_ps $latest
  figure flat_skew_ps $skew
  figure flat_early_skew_ps $early_skew
  if {$latest > $insertion_limit} {
    fault [format "insertion: %.1f ps, over %.0f ps" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "skew: %.1f ps over the quad, over %.0f ps" $skew $skew_limit]
  }
}

puts "FLAT $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] ? 1 : 0}]
