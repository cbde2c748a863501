source flow/gme_tile/libraries.tcl

set corner $::env(VIEW_CORNER)
read_db build/gme_tile/5_place.odb
read_libraries [list $corner]

# write_timing_model would count the port drivers into every arc, so the
# model is timed from a copy of the constraints without them
set constraints [open constraints/gme_tile/flow.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set undriven build/gme_tile/views/flow_undriven.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
read_sdc $undriven

estimate_parasitics -placement
write_timing_model -library_name gme_tile_$corner -cell_name gme_tile build/gme_tile/views/gme_tile_$corner.lib
