# SETTINGS
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set clock_name $::env(FLAT_CLOCK)
set blocks $::env(FLAT_BLOCKS)                   ;# pairs of instance and SPEF
set macro_cells $::env(FLAT_MACROS)              ;# patterns of the SRAM cells
set insertion_limit 590.0                        ;# ps, quad clock pin to any flop or SRAM clock pin
set skew_limit 100.0                             ;# ps, over every sink of the tiles and the spine
set judge_insertion [expr {[info exists ::env(FLAT_INSERTION)] && $::env(FLAT_INSERTION)}]
set report_dir [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : ""}]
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
    dict set table quad $check $overall
  }
}
foreach region $regions {
  if {[dict exists $table $region setup] && [dict exists $table $region hold]} {
    puts [format "%-12s %10.1f %10.1f" $region [dict get $table $region setup] [dict get $table $region hold]]
  }
}

# WORST PATHS BY REGION
# For the report only: paths that start and end in one region, and paths
# that end in a region but start outside it (the spine's inputs count for the
# spine). The limits above judge the design. A path object lives only until
# the next search, so each is read and reported at once.
proc worst_path {from to kind} {
  if {![llength $from] || ![llength $to]} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return ""
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $worst]
  list [get_property $worst slack] [sta::redirect_string_end]
}

if {$report_dir ne ""} {
  file mkdir $report_dir
  set starts [dict create]
  foreach pin [concat [all_registers -clock_pins] [all_inputs -no_clocks]] {
    dict lappend starts [region_of [get_full_name $pin]] $pin
  }
  set cases {}
  foreach region $regions {
    set inside [expr {[dict exists $starts $region] ? [dict get $starts $region] : {}}]
    set outside {}
    dict for {other pins} $starts {
      if {$other ne $region} {
        lappend outside {*}$pins
      }
    }
    set ends [expr {[dict exists $endpoints $region] ? [dict get $endpoints $region] : {}}]
    lappend cases "within $region" $inside $ends "into $region from outside it" $outside $ends
  }

  sta::set_report_path_format full_clock_expanded
  set lines {}
  set paths {}
  foreach {label from to} $cases {
    set cells {}
    foreach kind {max min} check {setup hold} {
      set worst [worst_path $from $to $kind]
      if {$worst eq ""} {
        lappend cells "no path"
        continue
      }
      lassign $worst slack text
      lappend cells [format %.1f $slack]
      append paths "\n=== Worst $check path, $label\n$text"
    }
    lappend lines [format "%-34s %10s %10s" $label {*}$cells]
  }

  set name [file join $report_dir flat_timing_$corner.rpt]
  set file [open $name w]
  puts $file "Flat timing of $top at $corner: every level's routed netlist with its own parasitics"
  puts $file "Constraints: $::env(FLAT_SDC), clocks propagated"
  puts $file ""
  puts $file "Worst slack (ps) by endpoint region, any start; quad counts every endpoint, clock gate enables too"
  puts $file [format "%-34s %10s %10s" region setup hold]
  foreach region [concat quad $regions] {
    set cells {}
    foreach check {setup hold} {
      lappend cells [expr {[dict exists $table $region $check] ? [format %.1f [dict get $table $region $check]] : "no path"}]
    }
    puts $file [format "%-34s %10s %10s" $region {*}$cells]
  }
  puts $file ""
  puts $file "Worst slack (ps) within a region and across its boundary"
  puts $file [format "%-34s %10s %10s" paths setup hold]
  puts $file [join $lines "\n"]
  puts -nonewline $file $paths
  close $file
  puts "REPORT $name"
}

# CLOCK INSERTION
# The rising edge's late arrival at every flop and SRAM clock pin of the core
# clock, from the quad's clock pin. Clock gates are no sinks. Skew is the
# spread of those arrivals over the whole quad, and the spread of the early
# arrivals is shown beside it. Only a judged corner can fail on them.
if {!$judge_insertion && $report_dir eq ""} {
  puts "FLAT $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc judged {text} {
  if {$::judge_insertion} {
    fault $text
  } else {
    puts "NOTE $text, not judged at $::corner"
  }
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
    judged "insertion: no rising arrival at [get_full_name $pin]"
    continue
  }
  set name [get_full_name $pin]
  set region [region_of $name]
  dict lappend sinks $region [list $early $late]
  if {[is_macro $cell]} {
    lappend macros [list $name $cell $early $late]
  }
}

proc spread {values} {
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

set all_early {}
set all_late {}
set insertion_table {}
puts ""
puts [format "%-12s %6s %10s %10s %10s %10s" region sinks "early min" "late min" "late mean" "late max"]
foreach region $regions {
  if {![dict exists $sinks $region]} {
    judged "insertion: no $clock_name sink in $region"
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
  lappend insertion_table [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $region [llength $late] \
    {*}[spread $early] {*}[spread $late]]
  if {$judge_insertion} {
    figure flat_insertion_ps_$region $latest
  }
}

puts ""
puts [format "%-60s %-18s %8s %8s" "SRAM clock pin" cell early late]
foreach macro [lsort -index 0 $macros] {
  lassign $macro name cell early late
  puts [format "%-60s %-18s %8.1f %8.1f" $name $cell $early $late]
  if {$late > $insertion_limit} {
    judged [format "insertion: %.1f ps at %s, over %.0f ps" $late $name $insertion_limit]
  }
}
if {![llength $macros]} {
  judged "insertion: no SRAM clock pin found"
} elseif {$judge_insertion} {
  figure flat_sram_insertion_max_ps [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
}

if {[llength $all_late]} {
  set latest [tcl::mathfunc::max {*}$all_late]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$all_late]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$all_early] - [tcl::mathfunc::min {*}$all_early]}]
  if {$judge_insertion} {
    figure flat_insertion_max_ps $latest
    figure flat_skew_ps $skew
    figure flat_early_skew_ps $early_skew
  }
  if {$latest > $insertion_limit} {
    judged [format "insertion: %.1f ps, over %.0f ps" $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    judged [format "skew: %.1f ps over the quad, over %.0f ps" $skew $skew_limit]
  }
}

# The report holds every region and SRAM clock pin, at every corner timed.
if {$report_dir ne ""} {
  set name [file join $report_dir insertion_$corner.rpt]
  set file [open $name w]
  puts $file "Clock insertion of $clock_name in $top at $corner, rising edge, from the $clock_name port (ps)"
  puts $file "Sinks are flop and SRAM clock pins, clock gates left out. Early and late include the derates."
  puts $file ""
  puts $file [format "%-12s %6s %8s %8s %8s %8s %8s %8s" "" "" early early early late late late]
  puts $file [format "%-12s %6s %8s %8s %8s %8s %8s %8s" region sinks min mean max min mean max]
  puts $file [join $insertion_table "\n"]
  if {[llength $all_late]} {
    puts $file [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" quad [llength $all_late] \
      {*}[spread $all_early] {*}[spread $all_late]]
    puts $file ""
    puts $file [format "Skew over the quad, late arrivals: %.1f ps (limit %.0f ps); early arrivals: %.1f ps" \
      $skew $skew_limit $early_skew]
    puts $file [format "Latest sink: %.1f ps (limit %.0f ps)" $latest $insertion_limit]
  }
  puts $file ""
  puts $file [format "%-60s %-18s %8s %8s" "SRAM clock pin" cell early late]
  foreach macro [lsort -index 0 $macros] {
    puts $file [format "%-60s %-18s %8.1f %8.1f" {*}$macro]
  }
  puts $file "[llength $macros] SRAM clock pins"
  close $file
  puts "REPORT $name"
}

puts "FLAT $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] ? 1 : 0}]
