source flow/gme_top/settings.tcl
source flow/gme_top/repair_trial/reroute.tcl

# One pass of detailed routing on the copy of the routed top with nothing
# changed, in a session of its own (release 1.1's run V5): whether the routed
# database stops a route by itself on a pin without an access point.
read_db $trial/inputs/6_2_route.odb
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set report [open $trial/base_route.rpt w]
if {[catch {tee -variable output [list detailed_route -output_drc $trial/base_route_drc.rpt -verbose 1 -droute_end_iter 1]} message]} {
  puts $report "stopped: $message"
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    puts $report "pin without access point: $pin"
  }
} else {
  puts $report "ended"
}
close $report
