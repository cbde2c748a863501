create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode shift holds the scan enable high, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Mode shift holds test_mode high, which bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port but the clock and the reset gets half the period outside
set shift_inputs [get_ports {s_sample_tdata[*] s_sample_tuser[*] s_sample_tlast s_sample_tvalid
                             s_est_tdata[*] s_est_tuser[*] s_est_tlast s_est_tvalid
                             m_mf_tready m_gram_tready scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asynchronous to core_clk and reaches the reset tree and the port
# handshakes through the synchronizer's bypass.
set_input_delay {*}$outside 0 [get_ports rst_n]
# The paths of rst_n are bounded to 1 ns from the pin, as in mode func, so
# the bound adds the registers' mean clock arrival at which the input delay
# puts the pin.
set reset_pin_arrival 0.0
foreach scene [sta::scenes] {
  set reset_pin_arrival [expr {max($reset_pin_arrival, [mean_clock_arrival core_clk $scene])}]
}
set_max_delay [expr {1000 + $reset_pin_arrival}] -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
