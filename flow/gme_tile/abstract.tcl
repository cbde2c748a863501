# the hand-off views come from the final tile, the placed views for CI's early top
set database [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "build/gme_tile/6_final.odb"}]
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/gme_tile/views"}]

read_db $database
write_abstract_lef -bloat_occupied_layers $views/gme_tile.lef
