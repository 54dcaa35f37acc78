# OUTLINE
# The core is 468 rows of 0.27 um (126.36 um) for the column of three SRAMs,
# 126 um with two gaps of 96 nm. Its width of 2,354 sites was sized for 53%
# utilization from release 1.1's netlist and is now fixed, because the quad's
# slot is fixed. Utilization is measured against the target at the floorplan.
set site asap7sc7p5t
set core_rows 468
set core_width 127.116
set target_utilization 0.53
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# MACROS
# Columns stand against the west edge, with their pins turned to the east.
# The outer column's 400 pins climb from M4 to M6 in the channel between the
# columns and cross the inner one there, so the channel holds no rows.
set macro_orient MY
set column_gap 5.4                          ;# pin channel between the columns
set macro_keepout 3.0                       ;# rows stop this far from a macro

# The lowest pin of an SRAM lies 48 nm above its edge, and M4 wants 72 nm
# between a wire, or another obstruction, and the wide obstruction of an SRAM.
# Stacked SRAMs therefore stand two M4 pitches apart, which keeps their pins
# on the tracks.
set macro_gap 0.096
set outer_column {fakeram_256x128 0 fakeram_256x64 3}
set inner_column {fakeram_256x64 0 fakeram_256x64 1 fakeram_256x64 2}

# PINS
# All pins face the spine, ordered south to north by the data flow. The clock
# pin sits at the middle of the edge.
set pin_edge east
set pin_layers {M4 M6}
set pin_margin 1.0
set clock_pin clk
set pin_groups {
  load   {ld_valid ld_first ld_last ld_data* ld_ready ld_pending ld_busy}
  column {wake col_valid col_bubble col_fold* col_data* col_ready}
  sums   {sum_valid sum_mask* sum_format sum_exponent* sum_special* sum_column* sum_value*}
  ring   {rst_n tile_id* ring_clk ring_rst_n ring_in_* ring_out_* scan_en scan_in* scan_out*}
}

# POWER GRID
# The M5 offset keeps every strap clear of the macro edges, so each one
# crosses the SRAMs' M4 stripes in full.
set rail_width 0.018
set strap_pitch 5.4
set m5_strap {0.12 0.072 1.500}             ;# width, spacing, offset
set m6_strap {0.288 0.096 0.513}

# SCAN
set scan_enable scan_en
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_chains {clk 7 ring_clk 1}
set scan_max_length 1000
set scan_direction east                     ;# ports on the east edge
set scan_exclude {}                      ;# every synchronizer stage is scanned

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustment 0.25

# PLACEMENT
# Cells fill about 40% of the rows. At a density of 0.6 the global route
# after the clock tree overflowed by a track or two beside the crossbar, and
# at 0.55 it ended clean.
set place_density 0.55

# Repair aims 25 ps past zero. With no margin the adder tree's special-value
# path came out anywhere from +6 to +38 ps from one netlist to the next.
set setup_margin 25

# CLOCK TREE
# The tree's wires are estimated on M5, whose resistance is a third of the
# platform's default clock estimate, and strong SLVT buffers keep the
# insertion from the clock pin to the registers near 200 ps.
set clock_ports {clk ring_clk}
set root_gate u_clock_control.u_root_gate.u_cell
set branch_gates [list $root_gate]
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set small_clock_buffer BUFx4_ASAP7_75t_SL
set sram_clock_pin clk
set sram_lead 25                            ;# ps, SRAM clock pins ahead of the registers
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set sram_buffer_delay 30                    ;# ps, buffer and wire from the tap to the pin
set sram_tap_share 0.25                     ;# largest share of the registers behind an SRAM tap

# REPAIR AFTER THE TREE
# Hold is repaired at both corners with a margin for the spread between the
# tile alone and the tile in the quad, where hold reads a few picoseconds
# worse. The weak delay cells that the placement bars are freed for it.
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ROUTING STAGES
# The global router's rounds against overflow do not stop early, since the
# last track or two of overflow often clears late.
set route_iterations 100
# Detailed routing starts only from global routes without overflow whose
# worst setup slack is at least this.
set route_start_slack -10

# FILL
# Each threshold's rows of implant take fill of the same threshold.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# SPARE CELLS
# The area is the core, which its rows cut to the span between the SRAM
# columns and the pin band. A cluster's half diagonal stays 2 um inside the
# floorplan check's 25 um, for the spread of the cluster's own cells. The
# registers take the clock behind the root gate, so they stop with the tile
# when it is idle.
set spare_areas {{0.0 0.0 127.116 126.36}}
set spare_reach 23
set spare_clock [list $root_gate GCLK]
