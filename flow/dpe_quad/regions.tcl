# CENTRE REGIONS
# The floorplan gives the tiles, their width and the row height.
set block [ord::get_db_block]
set spine_west [dbu [expr {$tile_width + $macro_keepout}]]
set spine_east [dbu [expr {$width - $tile_width - $macro_keepout}]]
set row_step [dbu $row_height]
foreach {name patterns pins band} $centre_regions {
  set levels {}
  foreach macro [block_macros] {
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
      if {![string match $pins [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "floorplan: [$macro getName] has no pins $pins"
    }
    lappend levels [expr {$sum / $count}]
  }
  set centre [expr {([tcl::mathfunc::min {*}$levels] + [tcl::mathfunc::max {*}$levels]) / 2}]
  set low [expr {round(($centre - [dbu $band] / 2) / $row_step) * $row_step}]
  set high [expr {$low + round([dbu $band] / $row_step) * $row_step}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $spine_west $low $spine_east $high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "floorplan: no cell matches $patterns"
  }
  puts [format "floorplan: region %s of %d cells, y %.2f to %.2f um, pins at %s um" $name $members \
    [microns $low] [microns $high] [join [lmap level $levels {format %.1f [microns $level]}] " "]]
}

