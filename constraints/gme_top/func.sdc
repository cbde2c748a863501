# Mode func holds the scan enable low, so every flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# Mode func holds test_mode low, which keeps the reset synchronizer in the
# reset path.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] flow.sdc]
