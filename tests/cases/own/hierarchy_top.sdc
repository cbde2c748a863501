create_clock -name core_clk -period 400 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set outside [list -clock core_clk -reference_pin [sta::find_pin [dict get $::port_reference pin]]]
} else {
  set outside [at_mean_arrival core_clk]
}
set_input_delay {*}$outside -max 100 [get_ports {feed in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {feed in_data[*]}]
set_output_delay {*}$outside -max 100 [get_ports out_data[*]]
set_output_delay {*}$outside -min 0 [get_ports out_data[*]]
