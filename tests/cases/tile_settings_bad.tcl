# Settings that miss the floorplan targets on purpose: the floorplan check
# must fail on utilization, the top layer and the chain count.
set utilization 0.70
set aspect 2.0
set repair_growth 0.10
set core_margin 1.08
set chain_layer M4
set south_layer M5
set top_layer M7
set scan_chains 3
set chain_balance 0.10
