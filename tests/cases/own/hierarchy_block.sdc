create_clock -name core_clk -period 400 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# loads, and no driving cell, as the model is written
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 200 [get_ports {feed_data chain_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feed_data chain_in_data[*]}]
set_output_delay {*}$outside -max 200 [get_ports chain_out_data[*]]
set_output_delay {*}$outside -min 0 [get_ports chain_out_data[*]]
