source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top/6_1_cts.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# The constraints take the registers' mean clock arrival from the tree, so
# they are read again once the tree's wires are estimated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc constraints/gme_top/flow.sdc

# Signals on M2 to M7, and the trunk and tile tree (the clock nets) on M5 to
# M7, so that their horizontal wires all lie on M6. M8 and M9 are the power
# mesh. M2 carries the rails and nearly every pin access, so half of its
# tracks are kept from the global router, and M3 loses 30%. M7 also carries
# the power straps and is the only layer over the tiles, so it keeps the
# platform's 25%.
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment M2 $route_adjustment(M2)
set_global_routing_layer_adjustment M3 $route_adjustment(M3)
set_global_routing_layer_adjustment M4 $route_adjustment(M4)
set_global_routing_layer_adjustment M5 $route_adjustment(M5)
set_global_routing_layer_adjustment M6 $route_adjustment(M6)
set_global_routing_layer_adjustment M7 $route_adjustment(M7)

# Extracted, the trunk's and the tile tree's long halves came out up to 38 ps
# apart where the estimate had them equal, from their neighbours' coupling
# and from one half on M4 and the other on M6. These nets keep double
# spacing at the minimum width, since the deck forbids an even multiple of
# it on M4 to M6.
#
# In the tile tree only the two upper levels keep the rule (the nets of the
# buffers tile_clock_1* and tile_clock_2*). The pairs' nets and the pins' own
# nets take the default rule: with the rule, their M6 runs met a column of
# the grid's via pads at every M7 strap, and one pair's route dropped below
# its buffers and changed layer at each strap. Without the rule on the upper
# levels too, those long nets routed unevenly (run N1: pins 32.1 ps apart at
# SS). Wired so, the pins came 14.4 ps (SS) and 11.1 ps (FF) apart after
# detailed routing, against 17.4 and 14.6 ps with the rule on the whole tile
# tree (run N2 against M2).
create_ndr -name clock_trunk -spacing "$clock_bottom_layer:$top_layer *2"
set trunk_nets [list core_clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(clock_trunk|clock_tap|clock_group|tile_clock_[12])} [$inst getName]]} {
    lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net $net
}

pin_access
global_route -congestion_report_file build/gme_top/6_2_global_route_congestion.rpt -verbose

# Repair on placement parasitics, then route again from scratch. With the
# tile tree's wide wires, the incremental router behind repair on the
# routes' parasitics ran on one thread for over 20 minutes in each round.
estimate_parasitics -placement
repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_route -congestion_report_file build/gme_top/6_2_global_route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing

set report [open build/gme_top/6_2_global_route.rpt w]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps  at global route" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $report

# The platform's technology LEF has no antenna rules, so this finds nothing
# to repair, and the kit has no diode cell.
if {[check_antennas -report_file build/gme_top/6_2_global_route_antennas.rpt] != 0} {
  error "antenna violations after global routing, see build/gme_top/6_2_global_route_antennas.rpt"
}

global_connect
write_db build/gme_top/6_2_global_route.odb
