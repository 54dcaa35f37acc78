# LIBRARIES
set_thread_count $::env(THREADS)
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and polarity, so that sign-off's RTL check and the
# scan swap find every flop of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Register words of at least this many bits that share an enable get a clock
# gate in place of their enable multiplexers; zero leaves all multiplexers.
# Gating is asked for outright, not by cost (-auto), because only then does
# the run keep the hints that let the equivalence check pair the gates.
if {$::env(SYNTH_GATE_BITS) > 0} {
  set_clock_gating -min_bits $::env(SYNTH_GATE_BITS) -cells $::env(SYNTH_GATE_CELL)
}

# SOURCES
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/hints -removed $out/removed.txt
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/$::env(SYNTH_TOP).v
write_hints $out/hints
