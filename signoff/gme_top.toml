include = ["signoff/gme_top.limits.toml", "signoff/gme_top_common.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/gme_tile/views"

[files]
synth = "build/gme_top/1_synth.v"
odb = "build/gme_top/6_final.odb"
gds = "build/gme_top/6_final.gds"
