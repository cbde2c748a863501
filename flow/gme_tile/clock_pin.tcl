source flow/gme_tile/libraries.tcl

# Clock arrival at the flops of the final tile as the top sees it through the
# tile's views: from core_clk driven by no cell, at the transition that the
# top's pin buffers give the pin at this corner, with the tile's extracted
# parasitics. The flow's constraints drive core_clk with a cell, whose delay
# of about 30 ps the views leave out; the top's tree aligned its registers to
# the tiles' with that delay included, and so clocked them about 30 ps late
# against the tiles' registers (run U3).
set corner $::env(CLOCK_PIN_CORNER)
set transition $::env(CLOCK_PIN_TRANSITION)
read_db build/gme_tile/6_final.odb
read_libraries [list $corner]
read_spef build/gme_tile/views/gme_tile_$corner.spef

set constraints [open constraints/gme_tile/flow.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
set undriven build/gme_tile/6_final_clock_pin_$corner.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $undriven
set_propagated_clock [all_clocks]
set_input_transition $transition [get_ports core_clk]

# The range runs from the earliest early arrival to the latest late one
# without derates, as the top's targets time each tile's flops; the mean is
# midway between early and late.
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
sta::worst_slack_cmd max
set early {}
set late {}
set middle {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend early [get_property $pin arrival_min_rise]
  lappend late [get_property $pin arrival_max_rise]
  lappend middle [expr {([lindex $early end] + [lindex $late end]) / 2}]
}
if {![llength $middle]} {
  error "no register clock pins found"
}
set report [open build/gme_tile/6_final_clock_pin_$corner.rpt w]
puts $report "6_final at [string toupper $corner], extracted, core_clk undriven at a transition of $transition ps, without derates"
puts $report [format "flop clock arrival   early min %6.1f  mean %6.1f  late max %6.1f ps over %d flops" \
  [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
  [tcl::mathfunc::max {*}$late] [llength $middle]]
close $report
