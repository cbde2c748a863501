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

# scan
set scan_chains 16
set tile_chains 4
set chain_balance 0.10
set chain_limit 2500
set leaf_fanout 32
set branch_fanout 16

# placement
set place_density 0.60
