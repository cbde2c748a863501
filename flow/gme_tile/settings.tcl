# floorplan
set utilization 0.58
set aspect 2.0
set repair_growth 0.10
set core_margin 1.08
set chain_layer M4
set south_layer M5

# routing and power grid
set top_layer M6
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 1.8
set strap_offset 0.3

# scan
set scan_chains 4
set chain_balance 0.10
