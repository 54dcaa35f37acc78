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
set bin [expr {[info exists ::env(FLAT_BIN)] ? $::env(FLAT_BIN) : ""}]   ;# ps, another clk period for the same layout
set run_label [expr {$bin eq "" ? "flat" : "flat_$bin"}]             ;# names the figures and reports
set where [expr {$bin eq "" ? $corner : "$corner in the $bin ps bin"}]
set verdict_head [expr {$bin eq "" ? "FLAT $corner" : "FLAT $bin $corner"}]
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
    puts "$verdict_head FAIL"
    exit 1
  }
}
foreach {instance spef} $blocks {
  if {![file exists $spef]} {
    puts "FAIL missing file $spef"
    puts "$verdict_head FAIL"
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

# A bin's constraints must hold its period, since its figures are named by it.
set clock [get_clocks -quiet $clock_name]
set period [expr {$clock eq "" ? "" : [get_property $clock period]}]
if {$period eq ""} {
  fault "constraints: no clock $clock_name in $::env(FLAT_SDC)"
} elseif {$bin ne "" && abs($period - $bin) > 0.001} {
  fault [format "constraints: %s has a period of %.1f ps in %s, not the bin's %s ps" $clock_name $period \
    $::env(FLAT_SDC) $bin]
}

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
    fault [format "%s: %.1f ps at %s" $check $overall $where]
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
    figure ${run_label}_${check}_slack_ps_${corner}_$region $slack
    if {$slack < 0} {
      fault [format "%s: %.1f ps into %s at %s" $check $slack $region $where]
    }
  }
  if {$overall ne ""} {
    figure ${run_label}_${check}_slack_ps_$corner $overall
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

  set name [file join $report_dir ${run_label}_timing_$corner.rpt]
  set file [open $name w]
  puts $file "Flat timing of $top at $where: every level's routed netlist with its own parasitics"
  puts $file "Constraints: $::env(FLAT_SDC), clocks propagated[expr {$period eq "" ? "" : \
    [format ", %s at %.1f ps" $clock_name $period]}]"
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

# CLOCK GATE ENABLES
# Reported, not judged: the worst setup path into the enable of each class of
# clock gate. A class without a gate, a gate in no class or a section without
# a path fails the run, because the names below then no longer match the
# design.
set root_gate u_clock_control.u_root_gate.u_cell   ;# in every block instance
set inserted_gate {clockgate$_*}                    ;# synthesis names its own gates so
set spine_gate {*u_cell}                            ;# the clock_gate wrapper's cell
set enable_pin ENA
set scan_port scan_en
set gate_lines {}
set gate_paths ""

proc is_macro {cell} {
  foreach pattern $::macro_cells {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

proc local_name {name} {
  set region [region_of $name]
  if {$region eq "spine"} {
    return $name
  }
  return [string range $name [string length "$region/"] end]
}

proc plural {number noun} {
  return "$number $noun[expr {$number == 1 ? "" : "s"}]"
}

proc gate_line {text} {
  lappend ::gate_lines $text
  puts $text
}

# The block pins that a path crosses. Inside a block a port's net has the
# port's name, so the net of the first or last point inside names the pin.
proc crossed_pins {path} {
  set crossed {}
  set previous ""
  set previous_region ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set region [region_of [get_full_name $pin]]
    if {$previous ne "" && $region ne $previous_region} {
      set sides {}
      if {$previous_region ne "spine"} {
        lappend sides $previous $previous_region
      }
      if {$region ne "spine"} {
        lappend sides $pin $region
      }
      foreach {inside block} $sides {
        set net [$inside net]
        set name [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
        set boundary [get_pins -quiet $name]
        if {$name ne "" && $boundary ne "" && [get_property $boundary is_hierarchical]} {
          lappend crossed $name
        } else {
          lappend crossed "$block/?"
        }
      }
    }
    set previous $pin
    set previous_region $region
  }
  return $crossed
}

# One line per path: slack, startpoint, the block pins crossed, endpoint.
proc path_summary {path} {
  set points [list [get_full_name [get_property $path startpoint]] {*}[crossed_pins $path] \
    [get_full_name [get_property $path endpoint]]]
  format "%.1f ps: %s" [get_property $path slack] [join $points " -> "]
}

proc path_text {path title} {
  sta::redirect_string_begin
  sta::report_path_ends [list $path]
  return "\n=== $title\n[sta::redirect_string_end]"
}

# The gate nearest to a clock pin, back through cells of one input. A net
# that leaves the level ends the search without a gate.
proc gate_behind {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $candidate is_hierarchical]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

# Classes by name
gate_line "Clock gate enables at $where, worst setup path of each class (reported, not judged)"
set classes {root inserted spine sram}
set class_title [dict create root "root gates of the blocks ($root_gate)" \
  inserted "gates inserted by synthesis ($inserted_gate)" spine "gates of the spine's RTL ($spine_gate)" \
  sram "gates that clock the SRAMs, traced from their clock pins"]
set members [dict create root {} inserted {} spine {} sram {}]
set enable_of [dict create]
set unclassed {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $cell]
  set region [region_of $name]
  set leaf [local_name $name]
  if {$region ne "spine" && $leaf eq $root_gate} {
    dict lappend members root $name
  } elseif {[string match $inserted_gate $leaf]} {
    dict lappend members inserted $name
  } elseif {$region eq "spine" && [string match $spine_gate $leaf]} {
    dict lappend members spine $name
  } else {
    lappend unclassed $name
  }
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $enable_pin"]
  if {$pin eq ""} {
    fault "gate enables: $name has no pin $enable_pin"
  } else {
    dict set enable_of $name $pin
  }
}
if {[llength $unclassed]} {
  fault "gate enables: [llength $unclassed] clock gates in no class, such as [lrange $unclassed 0 2]"
}
foreach {instance spef} $blocks {
  if {"$instance/$root_gate" ni [dict get $members root]} {
    fault "gate enables: no root gate $instance/$root_gate"
  }
}

set sram_pins 0
set ungated_srams {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  if {![is_macro [get_property [$pin instance] ref_name]]} {
    continue
  }
  incr sram_pins
  set gate [gate_behind $pin]
  if {$gate eq ""} {
    lappend ungated_srams [get_full_name $pin]
  } elseif {$gate ni [dict get $members sram]} {
    dict lappend members sram $gate
  }
}
if {[llength $ungated_srams]} {
  gate_line "NOTE gate enables: [llength $ungated_srams] of [plural $sram_pins "SRAM clock pin"] have no clock gate in\
    their level, such as [lindex $ungated_srams 0]"
}

# Worst enable path of every gate, read at once
set worst_of [dict create]
set enable_pins [dict values $enable_of]
if {[llength $enable_pins]} {
  set found [find_timing_paths -path_delay max -to $enable_pins -group_path_count [llength $enable_pins] \
    -endpoint_path_count 1]
} else {
  set found {}
}
foreach path $found {
  dict set worst_of [get_full_name [[get_property $path endpoint] instance]] $path
}

foreach class $classes {
  set gates [dict get $members $class]
  if {![llength $gates]} {
    fault "gate enables: no gate found among the [dict get $class_title $class]"
    continue
  }
  set counts {}
  foreach region $regions {
    set count 0
    foreach gate $gates {
      if {[region_of $gate] eq $region} {
        incr count
      }
    }
    if {$count} {
      lappend counts "$count in $region"
    }
  }
  set worst ""
  set timed 0
  foreach gate $gates {
    if {![dict exists $worst_of $gate]} {
      continue
    }
    incr timed
    set path [dict get $worst_of $gate]
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    fault "gate enables: no timed enable path into the [dict get $class_title $class]"
    continue
  }
  set extra ""
  if {$class eq "sram"} {
    set roots 0
    foreach gate $gates {
      if {$gate in [dict get $members root]} {
        incr roots
      }
    }
    set extra ", behind [expr {$sram_pins - [llength $ungated_srams]}] of [plural $sram_pins "SRAM clock pin"], $roots of them root gates"
  }
  gate_line "ENABLE $corner $class [path_summary $worst] ([plural [llength $gates] gate], $timed timed: [join $counts {, }]$extra)"
  append gate_paths [path_text $worst "Worst enable path, [dict get $class_title $class]"]
}

# Enables that enter a block at one of its input pins
set block_inputs {}
set block_enables {}
foreach {instance spef} $blocks {
  lappend block_inputs {*}[get_pins -quiet -of_objects [get_cells -quiet $instance] -filter "direction == input"]
  dict for {gate pin} $enable_of {
    if {[region_of $gate] eq $instance} {
      lappend block_enables $pin
    }
  }
}
set through {}
if {[llength $block_inputs] && [llength $block_enables]} {
  set through [find_timing_paths -path_delay max -through $block_inputs -to $block_enables \
    -group_path_count [llength $block_enables] -endpoint_path_count 1]
}
if {[llength $through]} {
  set worst [lindex $through 0]
  set inputs [dict create]
  foreach path $through {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
    foreach pin [crossed_pins $path] {
      dict incr inputs [local_name $pin]
    }
  }
  set by_pin [lmap {pin count} $inputs {format "%d through %s" $count $pin}]
  gate_line "ENABLE $corner tile_input [path_summary $worst] ([plural [llength $through] gate]: [join $by_pin {, }])"
  append gate_paths [path_text $worst "Worst enable path from a tile input pin"]
} else {
  gate_line "ENABLE $corner tile_input none: no gate enable comes straight from a tile input pin"
}

# SCAN ENABLE
# The functional mode holds scan_en at 0 by case analysis, so it times no
# path from it. The case analysis must be in force on the port and reach the
# scan enables of the flops and the gates' test enables in every region. The
# fanout is traced through the constant, which the default search stops at.
gate_line "scan_en at $where: the functional mode holds it at 0 by case analysis (checked here, timed below)"
set scan_ends [dict create]
if {[get_ports -quiet $scan_port] eq ""} {
  fault "scan_en: no port $scan_port in $top"
} else {
  set case_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $scan_port]]]
  if {$case_value ne "0"} {
    fault "scan_en: $scan_port is not held at 0 by case analysis (case value $case_value)"
  }
  set clock_of [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $cell] [get_name $clock]
    }
  }
  foreach pin [get_fanout -from [get_ports $scan_port] -flat -endpoints_only -trace_arcs all] {
    set cell [$pin instance]
    if {$cell eq "NULL"} {
      continue
    }
    set name [get_full_name $cell]
    set region [region_of $name]
    if {$region ne "spine" && [local_name $name] eq $root_gate} {
      set kind root_gate
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
      set kind other_gates
    } elseif {[dict exists $clock_of $name]} {
      set kind [dict get $clock_of $name]_flops
    } else {
      set kind other_pins
    }
    dict lappend scan_ends "$region $kind" $pin
  }
  set kinds [list ${clock_name}_flops root_gate]
  foreach key [dict keys $scan_ends] {
    if {[lindex $key 1] ni $kinds} {
      lappend kinds [lindex $key 1]
    }
  }
  foreach region $regions {
    foreach kind $kinds {
      set required [expr {$region ne "spine" && $kind in [list ${clock_name}_flops root_gate]}]
      if {![dict exists $scan_ends "$region $kind"]} {
        if {$required} {
          fault "scan_en: $scan_port reaches no [string map {_ " "} $kind] in $region"
        }
        continue
      }
      set pins [dict get $scan_ends "$region $kind"]
      set free [lmap pin $pins {
        if {[sta::pin_sim_logic_value $pin] eq "0"} {
          continue
        }
        get_full_name $pin
      }]
      if {[llength $free]} {
        fault "scan_en: [llength $free] of [plural [llength $pins] pin] in $region ([string map {_ " "} $kind]) not\
          held at 0, such as [lindex $free 0]"
      }
      gate_line "SCAN_EN $corner $region $kind held at 0: [expr {[llength $pins] - [llength $free]}] of\
        [plural [llength $pins] pin]"
    }
  }
}

# SCAN ENABLE BOUND
# The shift mode times scan_en with one core cycle from the quad pin, clock
# latency left out, to every scan enable and clock-gate test enable of both
# clocks, and no hold check. Across both levels that bound is judged here
# with the functional constraints less their case analysis on scan_en. Every
# region must have timed paths into the flops of each clock and its gates.
set scan_bound 833.0                               ;# ps, the limits' longest set_max_delay
if {[get_ports -quiet $scan_port] ne ""} {
  set port [get_ports $scan_port]
  unset_case_analysis $port
  unset_input_delay $port
  set_input_delay 0 -clock [get_clocks $clock_name] $port
  set_max_delay $scan_bound -ignore_clock_latency -from $port
  set_false_path -hold -from $port

  set bound_ends [dict create]
  dict for {key pins} $scan_ends {
    lassign $key region kind
    if {$kind in {root_gate other_gates}} {
      set kind gates
    }
    if {$kind ne "other_pins"} {
      dict lappend bound_ends "$region $kind" {*}$pins
    }
  }
  set kinds [list gates {*}[lmap clock [all_clocks] {string cat [get_name $clock] _flops}]]
  gate_line [format "scan_en bound at %s: %.0f ps from the pin, clock latency left out, worst setup path of each class" \
    $where $scan_bound]
  set bound_worst ""
  foreach region $regions {
    foreach kind $kinds {
      set title "[string map {_ " "} $kind] in $region"
      if {![dict exists $bound_ends "$region $kind"]} {
        fault "scan_en: the bound reaches no $title"
        continue
      }
      set pins [dict get $bound_ends "$region $kind"]
      set paths [find_timing_paths -path_delay max -from $port -to $pins -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        fault "scan_en: no path of the bound into the $title"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      gate_line "SCAN_EN_BOUND $corner $region $kind [path_summary $path] ([plural [llength $pins] pin])"
      append gate_paths [path_text $path "Worst path of the scan_en bound, $title"]
      if {$slack < 0} {
        fault [format "scan_en: %.1f ps on the bound into the %s at %s" $slack $title $where]
      }
      if {$bound_worst eq "" || $slack < $bound_worst} {
        set bound_worst $slack
      }
    }
  }
  if {$bound_worst ne ""} {
    figure ${run_label}_scan_en_slack_ps_$corner $bound_worst
  }
}

if {$report_dir ne ""} {
  set file [open [file join $report_dir ${run_label}_timing_$corner.rpt] a]
  puts $file "\n=== Clock gate enables and scan_en"
  puts $file [join $gate_lines "\n"]
  puts -nonewline $file $gate_paths
  close $file
}

# CLOCK INSERTION
# The rising edge's late arrival at every flop and SRAM clock pin of the core
# clock, from the quad's clock pin. Clock gates are no sinks. Skew is the
# spread of those arrivals over the whole quad, and the spread of the early
# arrivals is shown beside it. Only a judged corner can fail on them. A bin
# leaves them to the run at the design's own period, since the tree is the
# same.
if {$bin ne "" || (!$judge_insertion && $report_dir eq "")} {
  puts "$verdict_head [expr {[llength $faults] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $faults] ? 1 : 0}]
}

proc judged {text} {
  if {$::judge_insertion} {
    fault $text
  } else {
    puts "NOTE $text, not judged at $::corner"
  }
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

puts "$verdict_head [expr {[llength $faults] ? "FAIL" : "PASS"}]"
exit [expr {[llength $faults] ? 1 : 0}]
