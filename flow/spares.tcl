# CLUSTER
# Kind, master and count, in the order of placement: the registers stand
# nearest the cluster's centre, then the tie cells that hold every input.
set spare_cluster {
  register SDFHx1_ASAP7_75t_R  2
  tielo    TIELOx1_ASAP7_75t_R 1
  tiehi    TIEHIx1_ASAP7_75t_R 1
  nand2    NAND2x1_ASAP7_75t_R 4
  nor2     NOR2x1_ASAP7_75t_R  4
  aoi22    AOI22x1_ASAP7_75t_R 2
  oai22    OAI22x1_ASAP7_75t_R 2
  xor2     XOR2x1_ASAP7_75t_R  2
  inverter INVx2_ASAP7_75t_R   4
  buffer   BUFx4_ASAP7_75t_R   2
}

# These kinds take their inputs high and the rest low, which shares the loads
# between the two tie cells. Every output then rests at a constant.
set spare_high_kinds {nand2 aoi22 buffer}

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK
# A port, or an instance and its output pin.
if {[llength $spare_clock] == 2} {
  lassign $spare_clock name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no instance $name for the spare registers' clock"
  }
  set spare_clock_net [[$inst findITerm $pin] getNet]
} else {
  set spare_clock_net [[$block findBTerm $spare_clock] getNet]
}
if {$spare_clock_net eq "NULL"} {
  error "spares: no net on $spare_clock"
}

# ROWS AND PLACED CELLS
# Rows by their lower edge, and the spans of each row that cells already
# take (taps and end caps at this stage).
set rows [dict create]
foreach row [$block getRows] {
  dict lappend rows [[$row getBBox] yMin] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# A free place for the instance as near the point as the rows allow, by
# the sum of the distances along x and y, searched over three rows above and
# below and 40 sites either way.
proc place_spare {inst x y} {
  global rows taken site_step row_step
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row_y row_list} $rows {
    set dy [expr {abs($row_y + $row_step / 2 - $y)}]
    if {$dy > 3.5 * $row_step} {
      continue
    }
    foreach row $row_list {
      set box [$row getBBox]
      set start [expr {$x - $width / 2}]
      set start [expr {[$box xMin] + ($start - [$box xMin]) / $site_step * $site_step}]
      foreach step {1 -1} {
        for {set k 0} {$k <= 40} {incr k} {
          set left [expr {$start + $step * $k * $site_step}]
          set right [expr {$left + $width}]
          if {$left < [$box xMin] || $right > [$box xMax]} {
            continue
          }
          set free 1
          foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
            if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
              set free 0
              break
            }
          }
          if {$free} {
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $left $row]
            }
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [format {%.2f %.2f} [microns $x] [microns $y]] um for [$inst getName]"
  }
  lassign $best cost left row
  set row_y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr {$left + $width}]]
}

# GRID
# Each area is cut to the rows inside it and split into the fewest equal
# cells whose half diagonal stays within spare_reach, with a cluster at the
# middle of each.
set centres {}
foreach area $spare_areas {
  lassign [lmap value $area {dbu $value}] area_left area_bottom area_right area_top
  set left ""
  dict for {row_y row_list} $rows {
    if {$row_y < $area_bottom || $row_y + $row_step > $area_top} {
      continue
    }
    foreach row $row_list {
      set box [$row getBBox]
      set row_left [expr {max([$box xMin], $area_left)}]
      set row_right [expr {min([$box xMax], $area_right)}]
      if {$row_right - $row_left < $site_step} {
        continue
      }
      if {$left eq ""} {
        lassign [list $row_left $row_y $row_right [expr {$row_y + $row_step}]] left bottom right top
      }
      set left [expr {min($left, $row_left)}]
      set right [expr {max($right, $row_right)}]
      set bottom [expr {min($bottom, $row_y)}]
      set top [expr {max($top, $row_y + $row_step)}]
    }
  }
  if {$left eq ""} {
    error "spares: no rows in the area $area"
  }
  set width [microns [expr {$right - $left}]]
  set height [microns [expr {$top - $bottom}]]
  set grid ""
  for {set columns 1} {$columns <= 20} {incr columns} {
    set half_x [expr {$width / $columns / 2}]
    if {$half_x >= $spare_reach} {
      continue
    }
    set lines [expr {int(ceil($height / (2 * sqrt($spare_reach ** 2 - $half_x ** 2))))}]
    if {$grid eq "" || $columns * $lines < [lindex $grid 0] * [lindex $grid 1]} {
      set grid [list $columns $lines]
    }
  }
  lassign $grid columns lines
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      lappend centres [list [expr {$left + round(($i + 0.5) * ($right - $left) / $columns)}] \
        [expr {$bottom + round(($j + 0.5) * ($top - $bottom) / $lines)}]]
    }
  }
  puts [format "spares: area %s cut to %.2f x %.2f um, %d x %d clusters" $area $width $height $columns $lines]
}

# CLUSTERS
# Tie nets and every spare but the registers are kept from repair, which
# would otherwise give each tie load a tie cell of its own. The registers
# stay free, because the clock tree must move their clock pins.
set count 0
set spare_area 0.0
set cluster 0
foreach centre $centres {
  lassign $centre x y
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  foreach {kind master number} $spare_cluster {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no master $master"
    }
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $cell spare_${cluster}_${kind}_$n]
      place_spare $inst $x $y
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          continue
        }
        if {$type eq "CLOCK"} {
          $iterm connect $spare_clock_net
        } elseif {[$iterm isOutputSignal]} {
          if {$kind eq "tielo"} {
            $iterm connect $low
          } elseif {$kind eq "tiehi"} {
            $iterm connect $high
          }
        } elseif {$kind in $spare_high_kinds} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {$kind ne "register"} {
        $inst setDoNotTouch 1
      }
      incr count
      set spare_area [expr {$spare_area + [master_area $cell]}]
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr cluster
}
global_connect
puts [format "spares: %d cells in %d clusters, %.1f um2, registers clocked by %s" \
  $count $cluster $spare_area [$spare_clock_net getName]]
