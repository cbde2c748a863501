create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Every input is captured at its pin and every output leaves a register, and
# the far end is a register in the top (the feeder stage under the tile) or in
# the neighbouring tile. The top gets 600 ps of the period, which leaves the
# tile 370 ps after setup uncertainty for a pin register and its port buffer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# south inputs
set south_inputs [get_ports {rst_n feed_* rf_*}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# west chain inputs
# The west neighbour's chain_out register launches chain_in. Its earliest
# arrival is this tile's own fastest chain_out clock-to-output at FF (48 ps,
# placed) less 20 ps between the chain registers of one tile, 15 ps between
# tile clock pins and 34 ps of OCV on the unshared clock path. The negative
# minimum makes hold repair put the delay inside the tile, at chain_in.
# Its latest arrival is this tile's chain_out budget below, 300 ps.
set west_inputs [get_ports chain_in_*]
set_input_delay {*}$outside -max 300 $west_inputs
set_input_delay {*}$outside -min -21 $west_inputs

# east chain outputs
# The chain_out registers drive their pins directly and the east neighbour's
# chain_in is 4 um away, so the launching tile gets 300 ps to its pin and the
# capturing tile the rest. With 600 ps outside, as on the other ports, the
# chain_in hold buffers missed setup at SS by 30 ps.
set east_outputs [get_ports chain_out_*]
set_output_delay {*}$outside -max 670 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan and test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
