# CLOCK CELLS BY HAND
set block [ord::get_db_block]
set die [$block getDieArea]
set site_step [dbu 0.054]
set row_step [dbu 0.27]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]

proc place_clock_cell {inst x y} {
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set x [expr {$x - $x % $::site_step}]
  set row [expr {int($y / $::row_step)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {$row * $::row_step}]
  $inst setPlacementStatus PLACED
}

# A buffer of the given name at (x, y), driven by the net source, and
# driving a new net of its name with _net added. The names must differ,
# since a netlist gives cells and nets one name space.
proc clock_buffer {name master x y source} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_clock_cell $inst $x $y
  [$inst findITerm A] connect $source
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  global_connect
  return $net
}

# TILE CLOCK PINS
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
foreach macro [block_macros] {
  set iterm [$macro findITerm $tile_clock_pin]
  if {[$iterm getNet] ne $clock_net} {
    error "clock: [$macro getName] is not on clk"
  }
  $iterm disconnect
  lassign [$iterm getAvgXY] found x y
  dict set tile_pins [$macro getName] [list $iterm $x $y]
}

# SPINE ROOT
# Every other sink of clk moves behind a root buffer by the pin, whose net
# gets the spine's own tree.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sinks [$clock_net getITerms]
set spine_net [clock_buffer clock_spine_root $clock_root_buffer [expr {$pin_x - [dbu 2.0]}] [dbu 1.0] $clock_net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $spine_net
}

# TRUNK
# The centre buffer stands midway between the two pairs of tile clock pins,
# so that the four tiles see the edge together.
set south_y 0
set north_y 0
dict for {name pin} $tile_pins {
  lassign $pin iterm x y
  if {$y < [$die yMax] / 2} {
    set south_y $y
  } else {
    set north_y $y
  }
}
set centre_y [expr {($south_y + $north_y) / 2}]
set trunk_root [clock_buffer clock_trunk_root $trunk_buffer [expr {$pin_x + [dbu 2.0]}] [dbu 1.0] $clock_net]
set trunk_centre [clock_buffer clock_trunk_centre $trunk_buffer $centre_x $centre_y $trunk_root]
set trunk_south [clock_buffer clock_trunk_south $trunk_buffer $centre_x $south_y $trunk_centre]
set trunk_north [clock_buffer clock_trunk_north $trunk_buffer $centre_x $north_y $trunk_centre]
dict for {name pin} $tile_pins {
  lassign $pin iterm x y
  $iterm connect [expr {$y < [$die yMax] / 2 ? $trunk_south : $trunk_north}]
}
detailed_placement
foreach name {clock_spine_root clock_trunk_root clock_trunk_centre clock_trunk_south clock_trunk_north} {
  [$block findInst $name] setPlacementStatus FIRM
}

# The trunk runs at twice the width and spacing of the top routing layer.
# Where the router's tool can, it keeps the trunk on that layer and holds the
# two branches from the centre to one length.
set trunk_nets {clock_trunk_root_net clock_trunk_centre_net clock_trunk_south_net clock_trunk_north_net}
create_ndr -name clock_trunk -width [list $trunk_layer *2] -spacing [list $trunk_layer *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
if {[info procs ::hook_trunk_routing] ne ""} {
  ::hook_trunk_routing $trunk_nets $trunk_layer {clock_trunk_south_net clock_trunk_north_net}
}
set_cts_config -skip_nets $trunk_nets
estimate_parasitics -placement

# SPINE TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
estimate_parasitics -placement

foreach clock_port {clk ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      insert_buffer -net $clock_port -buffer_cell $small_clock_buffer \
        -buffer_name ${clock_port}_root -net_name ${clock_port}_root_net
      puts "clock: buffer added at $clock_port"
      break
    }
  }
}

# BALANCE
proc estimate_wires {} {
  estimate_parasitics -placement
}
source [file join $block_dir balance.tcl]
