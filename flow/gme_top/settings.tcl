# floorplan
set tile_master gme_tile
set sram_master fakeram_256x64
set corner_turn_pattern {*corner_turn*}
set gram_buffer_pattern {*gram_buffer*}
set core_margin 2.16
set channel 4.32
set edge_strip 10.368
set band 16.0
set row_halo_y 1.08
set horizontal_pin_layer M4
set vertical_pin_layer M5

# routing and power grid
set top_layer M7
set clock_bottom_layer M5
array set route_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.25}

# scan
set scan_chains 16
set tile_chains 4
set chain_balance 0.10
set chain_limit 2500
set leaf_fanout 32
set branch_fanout 16

# placement
set place_density 0.60

# clock tree
set leaf_cell BUFx12f
set leaf_size 32
# A leaf's registers lie within this many um in x and in y. At 25 um, one RE
# FIFO leaf spread over 15.6 x 22.1 um reached 83.8 ps of clock slew at TT on
# its farthest pins, against the limit of 60 (run U3).
set leaf_span 18.0
set gate_cell ICGx8DC
set gate_load 24
set gate_span 20.0
set sram_gate_cell ICGx5
set sram_gate_offset 1.0
set trunk_taps 16
set trunk_fanout 8
set trunk_group_span 40.0
set trunk_group_cell BUFx12f
set trunk_tap_cell BUFx16f
set trunk_cell BUFx16f
set tile_clock_cell BUFx12f
set tile_tree_drop 2.0
set delay_cell BUFx2
set delay_step 20.0
set coarse_delay_cell HB4xp67
set coarse_step 55.0
set balance_rounds 4
set trim_cells {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set alignment_tolerance 5.0

# timing repair after the tree
set max_wire_length 60
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 40

# repair on the routed and extracted top
set eco_setup_margin 5
set eco_hold_margin 5
set eco_swap_hold_margin 5

# fill
set filler_cells {FILLER FILLERxp5}
