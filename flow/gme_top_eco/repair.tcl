source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top_eco/settings.tcl
source flow/gme_top_eco/reroute.tcl

read_db build/gme_top_eco/2_route.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top_eco/2_route.spef
}
read_sdc constraints/gme_top/flow.sdc
set block [ord::get_db_block]
file delete build/gme_top_eco/6_3_eco.rpt

# the patch's own cells and nets
set patch_nets [dict create]
set in [open build/gme_top_eco/1_patch_nets.txt]
foreach name [split [read -nonewline $in] \n] {
  dict set patch_nets $name 1
}
close $in
set patch_cells [dict create]
set in [open build/gme_top_eco/1_patch_cells.txt]
while {[gets $in line] >= 0} {
  if {[lindex [split $line] 0] eq "added"} {
    dict set patch_cells [lindex [split $line] 1] 1
  }
}
close $in
set old_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
  }
}

set pins_before [net_pins]
set signatures [wire_signatures]

# Repair may size, buffer and clone only on the patch: every old cell, and
# every old net whose pins the patch left alone, is held.
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
set report [open build/gme_top_eco/6_3_eco.rpt a]
puts $report "held: $held_cells cells, $held_nets nets"
close $report

set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental

# The patch's nets carry their first routes, extracted. Repair works to
# twice the release's margins on the routed top, since the second route
# moves the arrivals that it sizes against.
eco_slack_report build/gme_top_eco/6_3_eco.rpt "patched and routed, extracted"
repair_design -slew_margin 10
repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}]
repair_timing -hold -hold_margin [expr {2 * $eco_hold_margin}] -setup_margin [expr {2 * $eco_setup_margin}]
eco_slack_report build/gme_top_eco/6_3_eco.rpt "repaired, on the first routes and estimates for new nets"

# new repair cells are legalized with the old ones locked
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $old_cells [$inst getName]]
  }
}
check_placement -verbose

# route of the nets that repair changed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] && ![dict exists $patch_cells [$inst getName]]} {
    incr added
  }
}
set changed_nets [changed_nets $pins_before]
set out [open build/gme_top_eco/6_3_eco_nets.txt w]
puts $out [join [lsort $changed_nets] \n]
close $out
set report [open build/gme_top_eco/6_3_eco.rpt a]
puts $report "repair cells added $added, nets to route [llength $changed_nets]"
close $report
if {[llength $changed_nets]} {
  if {[catch {reroute_nets $changed_nets $signatures [expr {$eco_reroute_factor * [llength $changed_nets]}] build/gme_top_eco/6_3_eco_route} message]} {
    write_db build/gme_top_eco/6_3_eco_route_failed.odb
    error $message
  }
}
global_connect
write_db build/gme_top_eco/6_3_eco.odb

# Extraction drops the router's patches, so the database is written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/gme_top_eco/6_3_eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top_eco/6_3_eco.spef
}
read_sdc constraints/gme_top/flow.sdc
eco_slack_report build/gme_top_eco/6_3_eco.rpt "repaired and routed, extracted"
