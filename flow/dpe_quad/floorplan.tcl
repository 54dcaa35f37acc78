# OUTLINE
# The die is fixed. The tiles' outline comes from their abstract, and the
# bars, channel and spine must fill the rest exactly.
set site_width 0.054
set row_height 0.27
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set spine [expr {ceil($spine_width / $site_width - 1e-6) * $site_width}]
set south [expr {$south_rows * $row_height}]
set channel [expr {$channel_rows * $row_height}]
set north [expr {$north_rows * $row_height}]
set width $die_width
set height $die_height
puts [format "outline: tiles %.3f x %.3f um, spine %.3f um: die %.3f x %.3f um" \
  $tile_width $tile_height $spine $width $height]
if {abs(2 * $tile_width + $spine - $width) > 1e-6 || abs($south + 2 * $tile_height + $channel + $north - $height) > 1e-6} {
  error [format "floorplan: tiles, spine and bars come to %.3f x %.3f um, not the die's %.3f x %.3f um" \
    [expr {2 * $tile_width + $spine}] [expr {$south + 2 * $tile_height + $channel + $north}] $width $height]
}
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# TILES
# place_macro moves each tile by a few nanometres onto the tracks, so that
# the tile's pins, which lie on its own tracks, meet the quad's.
foreach {name place} $tiles {
  lassign $place side level orient
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $tile_master} {
    error "floorplan: no tile $name"
  }
  set x [expr {$side eq "west" ? 0.0 : $width - $tile_width}]
  set y [expr {$south + $level * ($tile_height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %s at %.3f %.3f um, asked %.3f %.3f" $name [microns $placed_x] [microns $placed_y] $x $y]
}

# TAPS AND KEEP-OUTS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 10

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
  lassign $strap strap_width strap_spacing strap_offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
}
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap strap_width strap_spacing strap_offset pitch
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing $strap_spacing -pitch $pitch \
    -offset $strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $upper_cut_pitch M6]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $upper_cut_pitch M8]

# The tiles' M6 supply pins join the M7 straps that cross them. A tile
# grid counts its offset from the tile's west edge, so each tile gets a grid
# of its own, with the offset that puts its straps on the core's pattern.
lassign $m7_strap strap_width strap_spacing core_offset
foreach {name place} $tiles {
  set west [microns [[[[ord::get_db_block] findInst $name] getBBox] xMin]]
  set offset [expr {$core_offset - $west}]
  set offset [expr {$offset - $m7_tile_pitch * floor($offset / $m7_tile_pitch)}]
  define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -halo $macro_keepout
  add_pdn_stripe -grid $name -layer M7 -width $strap_width -spacing $strap_spacing -pitch $m7_tile_pitch \
    -offset $offset -starts_with GROUND
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch [dict get $upper_cut_pitch M6]
  add_pdn_connect -grid $name -layers {M7 M8}
}
pdngen

# PINS
set centre [expr {$width / 2}]
place_edge_pins south $south_groups $clock_pin $pin_layers $pin_margin $centre $pin_pitch
place_edge_pins north $north_groups "" $pin_layers $pin_margin $centre $pin_pitch
