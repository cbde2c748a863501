source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top/6_2_route.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# insert_buffer names each new net after its buffer, which a SPEF reader
# takes for an instance pin, so those nets would lose their parasitics
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/gme_top/6_3_eco_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top/6_3_eco_before.spef
}
read_sdc constraints/gme_top/flow.sdc

proc slack_report {file title} {
  set report [open $file a]
  puts $report $title
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps" $corner [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}
file delete build/gme_top/6_3_eco.rpt
slack_report build/gme_top/6_3_eco.rpt "routed, extracted"

# The clock on the extracted routes before the repair: the tile pins'
# buffers, then the top registers against the tiles' flop range, both by
# flavour alone (clock_balance.tcl), so that the repair sees the clock as it
# stays. On run D1 the routes had put the top registers 25 ps early of the
# tiles' range, and the repair fixed hold and setup against that clock.
source flow/gme_top/clock_balance.tcl
balance_tile_pins build/gme_top/6_3_eco_tile_pins.txt build/gme_top/6_3_eco.rpt
align_registers build/gme_top/6_3_eco.rpt
read_sdc constraints/gme_top/flow.sdc
slack_report build/gme_top/6_3_eco.rpt "after the clock tree swaps, on the same parasitics"

# cells and masters before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The whole top is routed again once repaired. Global routing from the
# routed top and detailed routing of the changed nets alone left hundreds of
# nets with pins outside their guides and open connections. Incremental
# global routing (-start_incremental, the repairs, the changed nets' wires
# removed, -end_incremental) routed the 1,098 changed nets, but detailed
# routing then crashed in the same session and, in a session of its own,
# routed the whole top anew (628,380 violations at half of its first pass).
# The wires go first, because the global router takes them for blockages.
# Keeping the clock network's wires and routing the signal nets alone
# stopped detailed routing on a connectivity error (DRT-0206) after 121,628
# violations in its first pass, so the clock is routed again too. The
# arrivals that the new routes move are left to the hold stage, which
# repairs to a margin without moving a wire.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Setup repair on extracted parasitics crashed in its buffering moves
# (getPinGridPositions, without a global route in the session and with one),
# so it only sizes and swaps cells here. Hold repair inserts its buffers and
# routes them in the session's global route.
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route

# Without their wires and after the global route, the nets no longer time
# on their extracted parasitics: in run U3, repair started from setup at
# -1.1 ps and hold at -23.2 ps where the extracted routes gave -4.4 ps and
# -27.8 ps. The parasitics are read again.
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top/6_3_eco_before.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report build/gme_top/6_3_eco.rpt "extracted, before repair"

# Slews on the extracted routes: 12 data pins of run U4 reached 320.6 to
# 335.3 ps at SS against the limit of 320 ps.
repair_design -slew_margin 10

# The new routes move the arrivals that the repairs are sized against: in
# run U4 a clock gate enable repaired to +7.5 ps came out at -1.5 ps. Setup
# is repaired to twice the stage's margin, and hold to four times. Repair
# to 10 ps left hold at -9.6 ps at FF on the new routes (trial A3), more than
# the hold stage's swaps mend, and repair to 20 ps left +6.7 ps with 9,324
# hold buffers (trial A4).
repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}] -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin [expr {4 * $eco_hold_margin}] -max_buffer_percent $hold_buffer_percent

# Only new and resized cells may move: the rest are locked while the placer
# legalizes, then released.
set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open build/gme_top/6_3_eco.rpt a]
puts $report [format "cells added or resized %d" [llength $moved]]
close $report

global_connect
pin_access
global_route -congestion_report_file build/gme_top/6_3_eco_congestion.rpt -verbose
detailed_route -output_drc build/gme_top/6_3_eco_drc.rpt -verbose 1
set violations [llength [lsearch -all [split [read [open build/gme_top/6_3_eco_drc.rpt]] \n] violation*]]
set report [open build/gme_top/6_3_eco.rpt a]
puts $report "router violations $violations"
close $report

# Extraction drops the router's patches, so the database is written first.
global_connect
write_db build/gme_top/6_3_eco.odb

# slack on the new routes
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/gme_top/6_3_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top/6_3_eco.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report build/gme_top/6_3_eco.rpt "after repair, extracted"
