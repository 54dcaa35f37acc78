# OUTLINE
set site asap7sc7p5t
set target_utilization 0.53

# MACROS
set macro_orient MY
set macro_keepout 3.0

# PINS
set pin_edge east
set pin_layers {M4 M6}

# SCAN
set scan_chains {clk 7 ring_clk 1}
set scan_max_length 1500
set scan_exclude {*_sync.*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M6
