source flow/gme_tile/libraries.tcl

set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/gme_tile/views"}]

# The hand-off views come from the final tile and its extracted parasitics.
# Early views come from the tile after its clock tree, on which the top is
# placed, or from the placed tile for CI's early run of the top, each with
# estimated wires.
set early [info exists ::env(VIEW_DB)]
set clocked [expr {!$early || [info exists ::env(VIEW_CLOCK_TREE)]}]
read_db [expr {$early ? $::env(VIEW_DB) : "build/gme_tile/6_final.odb"}]
read_libraries [list $corner]
if {$early} {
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
set suffix [expr {[info exists ::env(VIEW_TRANSITION)] ? "_t$::env(VIEW_TRANSITION)" : ""}]
set undriven $views/flow_undriven_$corner$suffix.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $undriven

# The checks of every input are taken at the slew of its port, an ideal edge
# unless a transition is given. Views written at several transitions are
# merged into tables over the constrained pin's transition. core_clk keeps its
# ideal edge, because the checks are tabled over the data slew alone.
if {$suffix ne ""} {
  set_input_transition $::env(VIEW_TRANSITION) [all_inputs -no_clocks]
}

write_timing_model -library_name gme_tile_$corner -cell_name gme_tile $views/gme_tile_$corner$suffix.lib
