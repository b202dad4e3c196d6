create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set client [at_mean_arrival core_clk]
set_input_delay {*}$client -max 3.3 [get_ports s_axis_tvalid]
set_input_delay {*}$client -min 0.0 [get_ports s_axis_tvalid]
