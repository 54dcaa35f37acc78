# ROOT GATE
# The root gate stands beside the clock pin in the middle of the east edge,
# so that only its clock pin lies ahead of the window that holds every sink.
set block [ord::get_db_block]
set gate [$block findInst $root_gate]
if {$gate eq "NULL"} {
  error "clock: no root gate $root_gate"
}
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set row [expr {round(double([$pin_box yMin] + [$pin_box yMax]) / 2 / [dbu 0.27])}]
set x [expr {[$die xMax] - [[$gate getMaster] getWidth] - [dbu 1.0]}]
set x [expr {$x - $x % [dbu 0.054]}]
$gate setOrient [expr {$row % 2 ? "MX" : "R0"}]
$gate setLocation $x [expr {$row * [dbu 0.27]}]
$gate setPlacementStatus FIRM
puts [format "clock: root gate at %.3f %.3f um" [microns $x] [microns [expr {$row * [dbu 0.27]}]]]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, at an
# arrival apart from the registers', so their clock pins are taken off the
# gated clock now and hung on the register tree once it stands.
set gated_net [[$gate findITerm GCLK] getNet]
set sram_pins {}
foreach macro [block_macros] {
  set iterm [$macro findITerm $sram_clock_pin]
  if {[$iterm getNet] ne $gated_net} {
    error "clock: [$macro getName] is not on the root gate's clock"
  }
  $iterm disconnect
  lappend sram_pins $iterm
}
detailed_placement
estimate_parasitics -placement

# TREES
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
estimate_parasitics -placement

# A clock with few registers can be left without a tree, which sign-off
# fails, so its port gets a buffer of its own.
foreach clock_port {clk ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net $clock_port -buffer_cell $small_clock_buffer \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "clock: buffer added at $clock_port"
  }
}

# SRAM CLOCKS ON THE TREE
# Each SRAM gets a buffer of its own in the first row east of the macro
# columns, level with its clock pin. The buffer taps the nearest net of the
# gated tree, ahead of the inferred gates, whose driver switches early enough
# for the SRAM to see its edge sram_lead before the registers' mean arrival.
#
# A net with more than sram_tap_share of the registers behind it is no tap.
# The wire out to a buffer by the macros hangs a spur of up to 100 um on a
# tree that is already balanced. On the tree's top net the router then
# reached two branches along the spur, 23 ps late, and that SRAM became the
# earliest sink, 50 ps ahead of the registers.
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set time [arrival $pin]
    if {[string is double -strict $time] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$total / $count}
}

# Registers behind a net, through buffers, inverters and gates.
proc registers_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[regexp {^(BUF|INV|HB)} $name] || ([string match ICG* $name] && $pin eq "CLK")} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_behind [$output getNet]]
        }
      }
    } elseif {[$master isSequential] && $pin eq "CLK"} {
      incr count
    }
  }
  return $count
}

proc tree_taps {net} {
  set taps {}
  set limit [expr {$::sram_tap_share * [registers_behind $net]}]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      if {[registers_behind $output] > $limit} {
        continue
      }
      set time [arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
      lappend taps [list $output $inst $time]
    }
  }
  return $taps
}

# The tap whose arrival, with the wire to the buffer at about a quarter of a
# picosecond a micron, comes nearest the target.
proc nearest_tap {taps target x y} {
  set best ""
  set cost ""
  foreach tap $taps {
    lassign $tap net inst time
    lassign [$inst getLocation] tap_x tap_y
    set wire [expr {0.25 * [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]}]
    set miss [expr {abs($time + $wire - $target)}]
    if {$cost eq "" || $miss < $cost} {
      set cost $miss
      set best $net
    }
  }
  return $best
}

proc sram_pin_arrival {iterm} {
  set name [[$iterm getInst] getName]
  arrival [get_pins -of_objects [get_cells $name] -filter "name == [[$iterm getMTerm] getName]"]
}

set mean [mean_register_arrival clk]
set target [expr {$mean - $sram_lead}]
set taps [tree_taps $gated_net]
set logic_west 0
foreach macro [block_macros] {
  set logic_west [expr {max($logic_west, [[$macro getBBox] xMax] + [dbu $macro_keepout])}]
}
set buffers {}
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  $iterm connect [nearest_tap $taps [expr {$target - $sram_buffer_delay}] $logic_west $pin_y]
  set name [[$iterm getInst] getName]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins -of_objects [get_cells $name] -filter "name == $sram_clock_pin"] \
    -location [list [microns [expr {$logic_west + [dbu 0.5]}]] [microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock]
  lappend buffers [sta::sta_to_db_inst $buffer]
}
detailed_placement
estimate_parasitics -placement

# The delay from tap to pin is now known, so each buffer moves to the tap
# that makes up its error, twice, since a move changes the wire.
foreach pass {1 2} {
  foreach iterm $sram_pins buffer $buffers {
    set input [$buffer findITerm A]
    set delay [expr {[sram_pin_arrival $iterm] - [arrival [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]]}]
    lassign [$buffer getLocation] x y
    set tap [nearest_tap $taps [expr {$target - $delay}] $x $y]
    $input disconnect
    $input connect $tap
  }
  estimate_parasitics -placement
}

set report [open [file join $reports_dir clock_sram.txt] w]
puts $report [format "register mean %.1f ps, SRAM target %.1f ps" $mean $target]
foreach iterm $sram_pins buffer $buffers {
  set tap [[$buffer findITerm A] getNet]
  puts $report [format "%-40s tap %-28s buffer in %6.1f ps, clock pin %6.1f ps" [[$iterm getInst] getName] [$tap getName] \
    [arrival [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]] [sram_pin_arrival $iterm]]
}
close $report
puts [read [open [file join $reports_dir clock_sram.txt]]]
