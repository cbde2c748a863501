# mode func holds scan_en low, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside scan test
set_case_analysis 0 [get_ports test_mode]

source constraints/gme_tile/flow.sdc
