source flow/gme_tile/libraries.tcl

# Clock insertion of the final tile as the top sees it through the tile's
# views: from core_clk driven by no cell, at the transition that the top's
# tile tree gives the pin, at SS with the tile's extracted parasitics. The
# flow's constraints drive core_clk with a cell, whose delay of about 30 ps
# the views leave out; the top's tree aligned its registers to the tiles'
# with that delay included, and so clocked them about 30 ps late against the
# tiles' registers (run U3).
set transition $::env(CLOCK_PIN_TRANSITION)
read_db build/gme_tile/6_final.odb
read_libraries {ss}
read_spef build/gme_tile/views/gme_tile_ss.spef

set constraints [open constraints/gme_tile/flow.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set undriven build/gme_tile/6_final_clock_pin.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $undriven
set_input_transition $transition [get_ports core_clk]

# midway between early and late arrival, as the tile's reports and the top's
# tree take it
sta::worst_slack_cmd max
set values {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend values [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
if {![llength $values]} {
  error "no register clock pins found"
}
set report [open build/gme_tile/6_final_clock_pin.rpt w]
puts $report "6_final at SS, extracted, core_clk undriven at a transition of $transition ps"
puts $report [format "pin clock insertion   min %6.1f  mean %6.1f  max %6.1f ps over %d flops" \
  [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
  [tcl::mathfunc::max {*}$values] [llength $values]]
close $report
