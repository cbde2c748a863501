# The core is sized once, from an estimate of the final cell area. A band of
# 3 points each way, about 5% of the cell area, takes the usual spread of
# clock tree and hold buffers, and a larger miss calls for a new core size.
set limit(utilization) {55.0 61.0}
set limit(aspect) {1.9 2.1}
set limit(channel_um) 10.0
set limit(slvt_pct) 28.0
set limit(chain_hop) 3
set limit(tile_insertion_ps) 350.0
set limit(tile_skew_ps) 80.0
set limit(top_insertion_ps) 600.0
set limit(top_skew_ps) 100.0
set limit(tile_pin_spread_ps) 15.0
# At SS the top's skew may exceed the larger of two floors by this margin,
# and never the cap: the floor that the tiles set (tile skew plus tile pin
# spread) and the span of the top's own registers.
set limit(top_skew_floor_margin_ps) 2.0
set limit(top_skew_cap_ps) 90.0
