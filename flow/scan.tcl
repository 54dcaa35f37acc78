# SWAP
# Every plain flop takes its scan twin after the floorplan, with the drive and
# threshold of the flop that it replaces.
set scan_twins {
  {^DFFHQNx([123])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2}
  {^DFFLQNx([123])_ASAP7_75t_(\w+)$} {SDFLx\1_ASAP7_75t_\2}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Spare cells join no chain. Their scan inputs and enables are tied low, and
# they wait for a metal-only fix.
set spare_prefix spare_

proc spare_cell {name} {
  string match $::spare_prefix* $name
}

proc excluded_flop {name} {
  if {[spare_cell $name]} {
    return 1
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_twin {master} {
  foreach {pattern twin} $::scan_twins {
    if {[regsub $pattern $master $twin name]} {
      return $name
    }
  }
  return ""
}

# Area that the swap will add, for sizing the core ahead of it.
proc scan_growth {} {
  set db [ord::get_db]
  set growth 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq "" || [excluded_flop [$inst getName]]} {
      continue
    }
    set twin [$db findMaster $twin]
    set growth [expr {$growth + [master_area $twin] - [master_area $master]}]
  }
  return $growth
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $::scan_enable]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    if {[excluded_flop $name]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[iterm_of $inst $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [iterm_of $flop $pin] connect $net
      }
    }
    [iterm_of $flop SE] connect $enable
    incr swapped
  }

  # Clock gates pass the clock while shifting.
  set gates 0
  foreach inst [$block getInsts] {
    if {[spare_cell [$inst getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [iterm_of $inst SE]
      if {[$iterm getNet] ne $enable} {
        $iterm disconnect
        $iterm connect $enable
      }
      incr gates
    }
  }

  global_connect

  set report [open [file join $::reports_dir scan_swap.txt] w]
  puts $report "scan flops $swapped"
  puts $report "clock gates on $::scan_enable $gates"
  puts $report "flops left out of the chains [llength $kept]"
  foreach name [lsort $kept] {
    puts $report "  $name"
  }
  close $report
  puts "scan: $swapped flops swapped, [llength $kept] left out, $gates clock gates on $::scan_enable"
}

# STITCH
proc scan_flops_of {clock} {
  set found {}
  set block [ord::get_db_block]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[spare_cell [$inst getName]]} {
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock are cut into bands of equal count. Where the scan ports
# share one edge, each chain runs out along one half of its band and back
# along the other, so that it starts and ends at that edge. Where inputs and
# outputs stand on opposite edges, each chain crosses its band from one to
# the other.
proc chain_order {flops count} {
  if {$::scan_direction eq "north"} {
    set across [lsort -command compare_x_rising $flops]
  } else {
    set across [lsort -command compare_y_rising $flops]
  }
  set total [llength $across]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $across $first $last]
    if {$::scan_direction eq "north"} {
      lappend chains [lsort -command compare_y_rising $band]
      continue
    }
    set half [expr {[llength $band] / 2}]
    set out [lsort -command compare_x_falling [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -command compare_x_rising [lrange $band $half end]]
    if {$::scan_direction eq "west"} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    lappend chains [concat $out $back]
  }
  return $chains
}

proc compare_y_rising {a b} {
  expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}

proc compare_x_rising {a b} {
  expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}

proc compare_x_falling {a b} {
  expr {[lindex [centre $b] 0] - [lindex [centre $a] 0]}
}

# SYNCHRONIZERS
# The two stages of a sync_2ff stay together in their chain, first stage then
# second. With scan_en live in the shift mode, a first stage that fed any
# other register through its scan mux would break the rule that a first stage
# drives only its second.
proc sync_second_stage {inst} {
  if {![regexp {^(.*)\.first((?:\\?\[\d+\\?\])?)\$} [$inst getName] -> base bit]} {
    return ""
  }
  foreach candidate [[ord::get_db_block] getInsts] {
    set name [$candidate getName]
    if {[string first "$base.q$bit\$" $name] == 0} {
      return $candidate
    }
  }
  error "scan: no second stage for the synchronizer stage [$inst getName]"
}

proc pair_synchronizers {flops count} {
  set seconds [dict create]
  foreach flop $flops {
    set second [sync_second_stage $flop]
    if {$second ne ""} {
      if {$second ni $flops} {
        error "scan: [$second getName] is not on the clock of [$flop getName]"
      }
      dict set seconds $flop $second
    }
  }
  set placed [lmap flop $flops {
    if {$flop in [dict values $seconds]} {
      continue
    }
    set flop
  }]
  set chains {}
  foreach chain [chain_order $placed $count] {
    set paired {}
    foreach flop $chain {
      lappend paired $flop
      if {[dict exists $seconds $flop]} {
        lappend paired [dict get $seconds $flop]
      }
    }
    if {[llength $paired] > $::scan_max_length} {
      error "scan: a chain of [llength $paired] flops, more than $::scan_max_length"
    }
    lappend chains $paired
  }
  return [list $chains [dict size $seconds]]
}

proc detach_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return
  }
  $bterm disconnect

  # A scan output is tied low in the source, and its tie cell goes with it.
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
}

proc output_net {inst} {
  set iterm [iterm_of $inst QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set report [open [file join $::reports_dir scan_chains.txt] w]
  set index 0
  foreach {clock count} $::scan_chains {
    set flops [scan_flops_of $clock]
    if {[llength $flops] > $count * $::scan_max_length} {
      error "scan: [llength $flops] flops on $clock need more than $count chains"
    }
    lassign [pair_synchronizers $flops $count] chains pairs
    puts "scan: $pairs synchronizers on $clock kept in stage order"
    foreach chain $chains {
      set scan_in [format $::scan_in_port $index]
      set scan_out [format $::scan_out_port $index]
      set previous [port_net $scan_in]
      foreach flop $chain {
        set si [iterm_of $flop SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [output_net $flop]
      }
      detach_port $scan_out
      [$block findBTerm $scan_out] connect $previous
      puts $report "chain $index clock $clock flops [llength $chain] $scan_in -> $scan_out"
      foreach flop $chain {
        puts $report "  [$flop getName]"
      }
      incr index
    }
  }
  close $report
}
