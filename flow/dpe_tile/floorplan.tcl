# OUTLINE
# The outline is fixed. Cells, their scan twins, taps and macros are measured
# against the target utilization here, before placement adds any cell.
set site_width 0.054
set row_height 0.27
set height [expr {$core_rows * $row_height}]
set width $core_width
if {abs($width / $site_width - round($width / $site_width)) > 1e-6} {
  error "floorplan: core width $width um is not a whole number of sites"
}
set tap_area [master_area [[ord::get_db] findMaster $tap_cell]]
set tap_estimate [expr {$core_rows * (2 + ceil($width / (2 * $tap_distance))) * $tap_area}]
lassign [design_areas] cell_area macro_area
set fixed_area [expr {$cell_area + [scan_growth] + $macro_area + $tap_estimate}]
puts [format "outline: cells %.1f um2, scan %.1f, macros %.1f, taps about %.1f in a core of %.3f x %.3f um: %.1f%% against %.0f%%" \
  $cell_area [scan_growth] $macro_area $tap_estimate $width $height \
  [expr {100 * $fixed_area / ($width * $height)}] [expr {100 * $target_utilization}]]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# MACROS
# Each column fills the core's height from the south edge, in the order given,
# with a small gap between stacked macros.
proc place_column {column x} {
  set y 0.0
  foreach {master index} $column {
    set inst [lindex [macros_of $master] $index]
    if {$inst eq ""} {
      error "floorplan: no $master number $index"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::macro_orient -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [microns [[$inst getMaster] getHeight]] + $::macro_gap}]
  }
}

set column_width [microns [[[lindex [block_macros] 0] getMaster] getWidth]]
place_column $outer_column 0.0
place_column $inner_column [expr {$column_width + $column_gap}]

# TAPS AND KEEP-OUTS
# Rows stop short of every macro, which leaves the pin channel between the
# columns free of cells.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout -row_min_width 10

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
lassign $m6_strap strap_width strap_spacing strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' M4 stripes join the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo $macro_keepout
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# PINS
place_edge_pins $pin_edge $pin_groups $clock_pin $pin_layers $pin_margin
