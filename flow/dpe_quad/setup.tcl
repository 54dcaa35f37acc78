# OUTLINE
# Rows of 0.27 um: a south bar of 37 (9.99 um), two tiles as tall as their
# abstract with a channel of 30 (8.1 um) between them, and a north bar of 55
# (14.85 um). The spine between the tile columns is 36 um wide, for about
# 660 vertical wires from the centre to the north bar. In north bars of 45
# and 50 rows the result bits that run east and west to their pins
# overflowed the horizontal tracks where the bar meets the tiles' corners.
# The die's north edge must also lie on an M5 track, or the router leaves
# the north pins' wire ends outside the die: 55 rows do, 60 do not.
# The die is fixed at these figures, the chip's slot for the quad, and the
# floorplan stops if the tiles and bars do not fill it.
set site asap7sc7p5t
set die_width 290.25
set die_height 285.66
set south_rows 37
set channel_rows 30
set north_rows 55
set spine_width 36.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# TILES
# West tiles stand as drawn and east tiles mirrored, so that every tile's pins
# face the spine.
set tile_master dpe_tile
set tiles {
  u_tile_sw {west 0 R0}
  u_tile_nw {west 1 R0}
  u_tile_se {east 0 MY}
  u_tile_ne {east 1 MY}
}
set macro_keepout 2.0

# PINS
# The stream, load, ring and scan inputs enter at the south edge, and results
# leave at the north edge, both centred on the spine.
set pin_edge {south north}
set pin_layers {M5 M7}
set pin_margin 1.0
set pin_pitch 0.4
set clock_pin clk
set south_groups {
  load   {load_*}
  stream {stream_*}
  ring   {rst_n ring_clk ring_rst_n ring_in_* scan_en scan_in*}
}
set north_groups {
  results {result_valid result_mask* result_data*}
  ring    {ring_out_* scan_out*}
}

# POWER GRID
# Standard cells take M1 and M2 rails with M5 and M6 straps as in the tiles.
# M7 straps cross the tiles and meet their M6 supply pins, and the M8 and M9
# mesh above carries the supply from the bumps.
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {0.12 0.072 1.500}             ;# width, spacing, offset
set m6_strap {0.288 0.096 0.513}
set m7_strap {0.544 0.096 2.000 10.8}       ;# width, spacing, offset, pitch

# Over each tile its own grid takes the place of the core's M7 straps. The
# tiles draw nine tenths of the quad's power, so their straps come at half
# the core's pitch, in line with the core's pairs. That doubles the vias into
# the tiles' pins and leaves the spine's M7 tracks to the signals.
set m7_tile_pitch 5.4

# M8 and M9 are as wide as the spacing rule for wide metal allows between
# the two rails of a pair. With pairs every 21.6 um the mesh between the
# bumps gave two thirds of the drop. Pairs every 7.2 um, a sixth of the bump
# pitch, keep every bump on the centre of a strap of its rail.
set m8_strap {1.6 1.0 4.0 7.2}
set m9_strap {1.6 1.0 4.0 7.2}
set upper_cut_pitch {M6 0.078 M8 0.114}     ;# via cut pitch above these layers

# M8 and M9 carry no resistance in the kit's tables; these are the values of
# its extraction rules.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# The spine's buses run north in long straight wires on M3 and M5, and the
# result bits cross the north bar to their pins on M4 and M6. Such wires need
# less room kept back for the detailed router than the cells' own wiring on
# M2. With 0.25 on every layer, the bar's tracks overflowed where it meets
# the tiles' corners, and the spine's where the north-west tile's first pins
# meet the buses that pass them. M4 beside the north-east tile's corner,
# where the supply vias of an M5 strap pair take tracks, kept one track of
# overflow at 0.15, and M2 at the same corner, where the spine's wires turn
# east into the north bar, one track at 0.25 once the broadcast stage stood
# at the centre. With the spare cells in, the same corner kept a track of
# overflow on M5 and M6 at 0.15, and on M2 at 0.20.
set layer_adjustment {0.25 M2 0.15 M3 0.15 M4 0.10 M5 0.10 M6 0.10}

# SCAN
set scan_enable scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_chains {clk 7 ring_clk 1}
set scan_max_length 1000
set scan_direction north                    ;# inputs south, outputs north
set scan_exclude {u_reset.u_core_sync.* u_reset.u_ring_sync.*}   ;# reset synchronizers

# PLACEMENT
# The spine's cells fill about an eighth of the rows, so the density bounds
# only the operand buffer and the normalizer. The spine's registers get no
# region. A band at the spine's centre for the broadcast stage took its
# routes to the north tiles' column pins from 261 to 146 um, but it brings
# the operand bus from the stream buffer and the south tiles' column bus past
# its lower edge together, and there two M7 tracks overflowed in one netlist
# (runs/quad_hold.rst). The column paths meet setup by 140 ps without it.
set place_density 0.60

# Repair aims 20 ps past zero. With no margin the load port's paths into the
# south bar came out anywhere from +1.5 to +7.3 ps from one netlist to the next.
set setup_margin 20

# CLOCK TREE
# clk climbs the spine on a trunk of strong buffers: a root by the pin, a
# buffer at the centre, and one level with each pair of tile clock pins,
# equally far north and south of the centre. The spine's own registers hang
# on a tree of their own, and a delay line at the root of the earlier side
# brings the latest registers of spine and tiles together, the tiles'
# latency taken from their timing views.
set clock_ports {clk ring_clk}
set branch_gates {u_broadcast.u_data_gate.u_cell u_capture_gate.u_cell u_load_steer.u_capture_gate.u_cell u_load_steer.u_steer_gate.u_cell
  u_normalize.u_first_gate.u_cell u_normalize.u_second_gate.u_cell u_result_merge.u_data_gate.u_cell u_stream_buffer.u_data_gate.u_cell}
set tile_clock_pin clk
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_layer M7
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delay_buffer BUFx4_ASAP7_75t_SL
set small_clock_buffer BUFx4_ASAP7_75t_SL
set balance_tolerance 8                     ;# ps between the spine's latest register and the tiles'

# REPAIR AFTER THE TREE
# Hold is mended only at ends that miss the margin. Padding ends that met it
# narrowly as well took the hold buffers to 9.9% of the cell area at a margin
# of 5 ps; mending the misses alone took 3.5% at 12 ps and 4.7% at 17 ps.
# Flat timing reads the quad's port paths about 5 ps worse than the quad's
# own timing does, since its port reference is the mean over the tiles'
# registers as well, so 17 ps leaves 10 ps or more there.
set hold_margin 17
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING STAGES
# The global router's rounds against overflow do not stop early, since the
# last track or two of overflow often clears late.
set route_iterations 100
set route_start_slack -10

# FILL
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SPARE CELLS
# Clusters cover the spine column, the west half of the channel and the parts
# of both bars that hold logic. The result registers spread along the whole
# north bar with the result pins, the south bar's registers lie near the
# spine between the stream and load pins (x 67 to 223 um), and the channel
# holds 90 to 140 registers of the normalizer and the result merge west of
# the spine. A cluster's half diagonal stays 2 um inside the floorplan check's
# 40 um. The registers take clk ahead of the tree, which the clock script
# hangs on the spine's own ungated tree.
set spare_areas {
  {127.116 9.99 163.134 270.81}
  {70.0 0.0 220.0 9.99}
  {0.0 270.81 290.25 285.66}
  {0.0 136.35 127.116 144.45}
}
set spare_reach 38
set spare_clock clk
