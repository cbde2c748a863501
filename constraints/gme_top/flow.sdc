create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival. A
# flat analysis with the tiles' netlists would take their registers into
# the mean as well, so the comparison with the tile models names the
# register and the mean of its model view in port_reference.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference]} {
  set outside [list -clock core_clk -reference_pin [sta::find_pin [dict get $::port_reference pin]]]
} else {
  set outside [at_mean_arrival core_clk]
}

# samples in
set sample_inputs [get_ports {s_sample_tdata[*] s_sample_tuser[*] s_sample_tlast s_sample_tvalid}]
set_input_delay {*}$outside -max 650 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 650 [get_ports s_sample_tready]
set_output_delay {*}$outside -min 0 [get_ports s_sample_tready]

# estimates in
set estimate_inputs [get_ports {s_est_tdata[*] s_est_tuser[*] s_est_tlast s_est_tvalid}]
set_input_delay {*}$outside -max 450 $estimate_inputs
set_input_delay {*}$outside -min 0 $estimate_inputs
set_output_delay {*}$outside -max 450 [get_ports s_est_tready]
set_output_delay {*}$outside -min 0 [get_ports s_est_tready]

# matched-filter out
set mf_outputs [get_ports {m_mf_tdata[*] m_mf_tuser* m_mf_tlast m_mf_tvalid}]
set_output_delay {*}$outside -max 400 $mf_outputs
set_output_delay {*}$outside -min 0 $mf_outputs
set_input_delay {*}$outside -max 400 [get_ports m_mf_tready]
set_input_delay {*}$outside -min 0 [get_ports m_mf_tready]

# Gram out
set gram_outputs [get_ports {m_gram_tdata[*] m_gram_tlast m_gram_tvalid}]
set_output_delay {*}$outside -max 400 $gram_outputs
set_output_delay {*}$outside -min 0 $gram_outputs
set_input_delay {*}$outside -max 400 [get_ports m_gram_tready]
set_input_delay {*}$outside -min 0 [get_ports m_gram_tready]

# scan and test
# scan_en and test_mode are static in both modes and stay free of case
# analysis here, so that shift paths get hold repair and gated registers stay
# timed. They may change at the clock edge. The scan ports get half the
# period, as in shift.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# reset
# rst_n is asynchronous to core_clk. It reaches the reset synchronizer and,
# past the synchronizer's bypass for test mode, the reset tree and the port
# handshakes.
set_input_delay {*}$outside 0 [get_ports rst_n]
# The paths of rst_n are bounded to one period from the pin, so that the
# synchronizer and its bypass see the same pin within a cycle. Once the tree
# is built, the input delay puts the pin at the registers' mean clock
# arrival, which -ignore_clock_latency leaves in the path, so the bound adds
# that arrival (the latest of the corners loaded).
set reset_pin_arrival 0.0
foreach scene [sta::scenes] {
  set reset_pin_arrival [expr {max($reset_pin_arrival, [mean_clock_arrival core_clk $scene])}]
}
if {[info exists ::port_reference]} {
  set reset_pin_arrival [dict get $::port_reference mean]
}
set_max_delay [expr {1000 + $reset_pin_arrival}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
