create_clock -name clk -period 833 [get_ports clk]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 400 -from [get_ports d] -to [get_ports q]
