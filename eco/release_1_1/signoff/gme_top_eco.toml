include = ["signoff/gme_top_eco.limits.toml", "signoff/gme_top_common.toml", "signoff/gme_top_eco_frozen.toml"]
design = "designs/gme_top_eco.json"
patience = 4

[vars]
tile_views = "build/gme_tile/views"

[files]
synth = "build/gme_top_eco/1_synth.v"
odb = "build/gme_top_eco/6_final.odb"
gds = "build/gme_top_eco/6_final.gds"

# No old cell moves. An ECO route may give new wires to twice the nets whose
# pins it changes (trial routes V3 and V4), and run X1 changed 778 in its two.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1560
