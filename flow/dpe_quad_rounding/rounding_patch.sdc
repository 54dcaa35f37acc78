# PATCH TIMING
# The patch sits between registers of one clock: register outputs arrive
# after the clock to output delay, the value and guard inputs late in the
# cycle, and every output must meet the register's setup.
create_clock -name clk -period 938
set_input_delay 200 -clock clk [all_inputs]
set_input_delay 750 -clock clk [get_ports {number* guard*}]
set_output_delay 80 -clock clk [all_outputs]
