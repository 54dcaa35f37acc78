source [file join $::env(FLOW_DIR) common.tcl]
source [file join $::env(FLOW_DIR) checks.tcl]
source [file join $block_dir setup.tcl]

# START
# Release 1.0's routed quad, with its extracted wires, as signed off.
set clock_tree_built 1
set start_dir $::env(ECO_START)
read_timing
read_db [file join $start_dir 6_final.odb]
set_wire_values
set_layers
read_spef [file join $start_dir 6_final.spef]
read_constraints
report_global [file join $reports_dir eco_before.txt]

set top [ord::get_db_block]
set db [ord::get_db]
set prefix eco_rounding

set start_fill {}
set start_cells [dict create]
foreach inst [$top getInsts] {
  dict set start_cells [$inst getName] 1
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict set start_fill [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
}

# REGISTERS OF THE SECOND STAGE
proc flop {name} {
  set inst [$::top findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

# The scan flops have only QN, which the patch logic expects.
proc flop_output {name} {
  foreach iterm [[flop $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getMTerm] getName] ne "QN"} {
        error "eco: $name drives its net from [[$iterm getMTerm] getName], not QN"
      }
      return [$iterm getNet]
    }
  }
  error "eco: $name has no output net"
}

proc flop_input {name} {
  set iterm [[flop $name] findITerm D]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name has no D net"
  }
  return $iterm
}

# PORTS OF THE PATCH LOGIC
# Each bit of the synthesized patch is tied to the net of the register that
# the patch reads, or to a new net for the bits that it drives. Each tile's
# mode register stands beside the tile's format register, on its gated
# clock, and follows it in its scan chain.
set port_nets [dict create]
set mode_flops {}
set inputs_moved {}
dict set port_nets control_n [flop_output {u_ring_node.u_node.control[1]$_DFFE_PP_}]
for {set t 0} {$t < 4} {incr t} {
  set format [flop "u_normalize.first_format\[$t\]\$_DFF_P_"]
  set mode [odb::dbInst_create $top [$format getMaster] [string map {first_format first_truncate} [$format getName]]]
  foreach pin {CLK SE} {
    [$mode findITerm $pin] connect [[$format findITerm $pin] getNet]
  }
  set next [odb::dbNet_create $top "${prefix}_truncate_next_$t"]
  set mode_net [odb::dbNet_create $top "${prefix}_truncate_$t"]
  [$mode findITerm D] connect $next
  [$mode findITerm QN] connect $mode_net
  lappend mode_flops $mode $format
  dict set port_nets "format\[$t\]" [[flop_input [$format getName]] getNet]
  dict set port_nets "truncate_next\[$t\]" $next
  dict set port_nets "truncate_n\[$t\]" $mode_net
  for {set k 0} {$k < 11} {incr k} {
    dict set port_nets "base_n\[[expr {11 * $t + $k}]\]" [flop_output "u_normalize.first_base\[$t\]\[$k\]\$_DFF_P_"]
  }
}

for {set s 0} {$s < 16} {incr s} {
  for {set k 0} {$k < 5} {incr k} {
    dict set port_nets "zeros_n\[[expr {5 * $s + $k}]\]" [flop_output "u_normalize.first_zeros\[$s\]\[$k\]\$_DFF_P_"]
  }
  dict set port_nets "carried_n\[$s\]" [flop_output "u_normalize.first_carried\[$s\]\$_DFF_P_"]
  dict set port_nets "zero_n\[$s\]" [flop_output "u_normalize.first_zero\[$s\]\$_DFF_P_"]
  for {set k 0} {$k < 2} {incr k} {
    dict set port_nets "special_n\[[expr {2 * $s + $k}]\]" [flop_output "u_normalize.first_special\[$s\]\[$k\]\$_DFF_P_"]
  }

  set iterm [flop_input "u_normalize.first_field\[$s\]\[3\]\$_DFF_P_"]
  set next [odb::dbNet_create $top "${prefix}_guard_$s"]
  dict set port_nets "guard\[$s\]" [$iterm getNet]
  dict set port_nets "guard_next\[$s\]" $next
  lappend inputs_moved $iterm $next

  for {set k 0} {$k < 24} {incr k} {
    set bit [expr {32 * $s + $k}]
    set iterm [flop_input "u_normalize.value\[$bit\]\$_DFF_P_"]
    set next [odb::dbNet_create $top "${prefix}_value_$bit"]
    dict set port_nets "number\[[expr {24 * $s + $k}]\]" [$iterm getNet]
    dict set port_nets "number_gated\[[expr {24 * $s + $k}]\]" $next
    lappend inputs_moved $iterm $next
  }
}

# PATCH CELLS
# The patch netlist is read as written by synthesis: one cell a statement,
# pins by name. Its own wires become new nets under the ECO's prefix.
set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle
if {![regexp {\nmodule rounding_patch\(.*?\);\n(.*)\nendmodule} $patch -> body]} {
  error "eco: no module rounding_patch in $::env(ECO_PATCH)"
}

set new_insts {}
set new_nets {}
proc patch_net {name} {
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {![regexp {^_(\d+)_$} $name -> number]} {
    error "eco: the patch connects $name, which is neither a port bit nor a wire"
  }
  set net_name "${::prefix}_net_$number"
  set net [$::top findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::top $net_name]
    lappend ::new_nets $net
  }
  return $net
}

foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(input|output|wire)\s} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master_name cell_name pins]} {
    error "eco: unread statement in the patch: $statement"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name in the libraries"
  }
  if {![regexp {^_(\d+)_$} $cell_name -> number]} {
    error "eco: unexpected cell name $cell_name in the patch"
  }
  set inst [odb::dbInst_create $top $master "${prefix}_$number"]
  lappend new_insts $inst
  foreach {match pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [patch_net [string trim $net_name]]
  }
}
puts "eco: [llength $new_insts] patch cells, [llength $new_nets] patch wires"

# REWIRING
# The guard bits and the value registers take the patched inputs.
foreach {iterm next} $inputs_moved {
  $iterm disconnect
  $iterm connect $next
}

# The scan path from each format register now runs through the tile's mode
# register: its scan input takes the format register's net, and what led
# only to scan inputs follows the mode register. A buffer that leads to
# both keeps its logic loads, and its scan inputs follow the mode register
# directly.
proc leads_to {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan
  }
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return logic
  }
  set kinds {}
  foreach load [buffer_loads $inst] {
    lappend kinds {*}[leads_to $load]
  }
  lsort -unique $kinds
}

proc buffer_loads {inst} {
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Scan inputs behind a buffer that also leads to logic
proc scan_inputs_behind {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    error "eco: [$inst getName] inverts on the way to scan and logic inputs"
  }
  set found {}
  foreach load [buffer_loads $inst] {
    set kinds [leads_to $load]
    if {$kinds eq "scan"} {
      lappend found $load
    } elseif {$kinds ne "logic"} {
      lappend found {*}[scan_inputs_behind [$load getInst]]
    }
  }
  return $found
}

set scan_moved 0
foreach {mode format} $mode_flops {
  set format_net [flop_output [$format getName]]
  set mode_net [[$mode findITerm QN] getNet]
  foreach iterm [$format_net getITerms] {
    if {![$iterm isInputSignal] || [string match "${prefix}_*" [[$iterm getInst] getName]]} {
      continue
    }
    set kinds [leads_to $iterm]
    if {$kinds eq "scan"} {
      $iterm disconnect
      $iterm connect $mode_net
      incr scan_moved
    } elseif {$kinds ne "logic"} {
      foreach scan [scan_inputs_behind [$iterm getInst]] {
        $scan disconnect
        $scan connect $mode_net
        incr scan_moved
      }
    }
  }
  [$mode findITerm SI] connect $format_net
}
puts "eco: $scan_moved scan inputs follow the mode registers"

# PLACEMENT
# Fill comes out and goes back after routing. Each new cell starts at the
# mean place of the cells that it connects, the patch's own cells by
# turns, and only the new cells are legalized: every cell of the start is
# held where it stands.
remove_fillers
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set placed [dict create]
foreach inst [$top getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set placed [$inst getName] [inst_centre $inst]
  }
}
proc neighbour_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {$name ne [$inst getName] && [dict exists $::placed $name]} {
        lappend places [dict get $::placed $name]
      }
    }
  }
  return $places
}

foreach {mode format} $mode_flops {
  lappend new_insts $mode
}
# The cells that drive a register's input start on their register, so
# that each gets the free sites beside it, and the rest around them.
set end_nets [dict create]
set end_registers [dict create]
foreach {iterm next} $inputs_moved {
  dict set end_nets [$next getName] 1
  dict set end_registers [$next getName] [$iterm getInst]
}
set first {}
set second {}
foreach inst $new_insts {
  set drives_end 0
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $end_nets [[$output getNet] getName]]} {
      set drives_end 1
      set iterm $output
    }
  }
  if {$drives_end} {
    lappend first $inst
    set register [dict get $end_registers [[$iterm getNet] getName]]
    set box [$register getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [inst_centre $register]
  } else {
    lappend second $inst
  }
}

for {set round 0} {$round < 4} {incr round} {
  foreach inst $second {
    set places [neighbour_places $inst]
    if {[llength $places] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    set x [expr {$x / [llength $places]}]
    set y [expr {$y / [llength $places]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] [list $x $y]
  }
}

# The mode bit's wire from the ring node to the first stage is buffered as
# any long net would be. Cells of the start keep their sizes.
set_dont_touch [get_cells *]
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
repair_design

set new_names [dict create]
foreach inst [$top getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getName]]} {
    lappend new_insts $inst
  }
}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$top getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set out [open [file join $reports_dir eco_cells.txt] w]
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}
close $out

# ROUTING
# The router keeps the sound wires of the start and routes the new and
# rewired nets.
detailed_route -verbose 1
extract_for_timing eco
read_constraints
report_global [file join $reports_dir eco_routed.txt]

# REPAIR ON EXTRACTED WIRES
# Only the new cells may change size or place. Setup is mended to a margin
# of its own, since the patch sits on the normalizer's late paths, and hold
# to the quad's. The cells that this adds are counted with the ECO.
set setup_margin 20
foreach inst $held {
  $inst setPlacementStatus FIRM
}
repair_routed
foreach inst $held {
  $inst setPlacementStatus PLACED
}
report_global [file join $reports_dir eco_repaired.txt]

# FILL
# Every fill cell of the start goes back as it was, unless a new cell
# stands on its sites, and the filler closes the gaps beside the new cells.
set new_rows [dict create]
foreach inst [$top getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set taken {}
foreach name [lsort [dict keys $start_fill]] {
  lassign [dict get $start_fill $name] master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set covered 0
  if {[dict exists $new_rows $y]} {
    foreach span [dict get $new_rows $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend taken $name
    continue
  }
  set inst [odb::dbInst_create $top $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set restored [dict create]
foreach inst [$top getInsts] {
  dict set restored [$inst getName] 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The filler names its cells by row and site, which could give a new cell
# the name of a start cell that it only partly replaces.
set count 0
foreach inst [$top getInsts] {
  if {![dict exists $restored [$inst getName]]} {
    $inst rename "${prefix}_fill_$count"
    incr count
  }
}
puts "eco: $count new fill cells beside the new cells"

set out [open [file join $reports_dir eco_fill_taken.txt] w]
puts $out [join $taken "\n"]
close $out
puts "eco: [llength $taken] fill cells of the start taken by new cells"

# CHECKS
check_macros
check_supplies
check_gate_test_enables $scan_enable
set drc_report [file join $reports_dir eco_drc.rpt]
drt::check_drc -output_file $drc_report
set markers [route_markers $drc_report]
puts "eco: $markers router markers"
if {$markers > 0} {
  error "eco: $markers router markers in $drc_report"
}

# FINAL VIEWS
save_stage 6_final
write_verilog -remove_cells [concat $physical_cells $fill_cells] [file join $results_dir 6_final.v]
extract_for_timing 6_final
read_constraints
report_clock_tree [file join $reports_dir 6_final_clock.txt]
report_global [file join $reports_dir 6_final.txt]
# The mode bit's single-cycle path from the ring node to the first stage
with_output_to_variable text {
  report_checks -from [get_pins {u_ring_node.u_node.control[1]$_DFFE_PP_/CLK}] -path_delay max -scene slow \
    -group_path_count 3 -format end -digits 1
  report_checks -from [get_pins {u_ring_node.u_node.control[1]$_DFFE_PP_/CLK}] -path_delay max -scene slow -digits 1
}
set out [open [file join $reports_dir eco_mode_path.txt] w]
puts $out $text
close $out

set out [open [file join $reports_dir 6_final_corners.txt] w]
foreach corner {slow fast} {
  puts $out [format "%-5s setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $out
puts [read [open [file join $reports_dir 6_final_corners.txt]]]
