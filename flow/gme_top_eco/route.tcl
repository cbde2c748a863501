source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top_eco/reroute.tcl

set out $::env(ECO_ROUTE_OUT)
read_db $::env(ECO_ROUTE_IN)
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set in [open $::env(ECO_ROUTE_NETS)]
set names [split [read -nonewline $in] \n]
close $in

set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
set start [clock seconds]
reroute_nets $names $out
set report [open $out.rpt w]
puts $report "nets given [llength $names], routed in [expr {([clock seconds] - $start) / 60.0}] min"
close $report

# Extraction drops the router's patches, so the database is written first.
global_connect
write_db $out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out.spef
}
read_sdc constraints/gme_top/flow.sdc
set report [open $out.rpt a]
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
close $report
