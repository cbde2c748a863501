source flow/gme_tile/libraries.tcl

set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/gme_tile/views"}]

# The hand-off views come from the final tile and its extracted parasitics.
# CI's early run of the top takes views of the placed tile, with estimated
# wires and an ideal clock.
set placed [info exists ::env(VIEW_DB)]
read_db [expr {$placed ? $::env(VIEW_DB) : "build/gme_tile/6_final.odb"}]
read_libraries [list $corner]
if {$placed} {
  estimate_parasitics -placement
} else {
  read_spef $views/gme_tile_$corner.spef
}

# write_timing_model would count the port drivers into every arc, so the
# model is timed from a copy of the constraints without them. The copy keeps
# scan_en and test_mode free, so that the model has their arcs for both modes.
set constraints [open constraints/gme_tile/flow.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set undriven $views/flow_undriven_$corner.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc $undriven

write_timing_model -library_name gme_tile_$corner -cell_name gme_tile $views/gme_tile_$corner.lib
