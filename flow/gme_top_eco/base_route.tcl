# One pass of detailed routing on release 1.0's final top with nothing
# changed and the fill removed, in a session of its own: it shows whether a
# route on the released database stops by itself (DRT-1231), apart from any
# ECO.  Its output is build/gme_top_eco/base_route.rpt and _drc.rpt.
source flow/gme_top/settings.tcl

read_db build/gme_top/6_final.odb
remove_fillers
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set report [open build/gme_top_eco/base_route.rpt w]
if {[catch {tee -variable output [list detailed_route -output_drc build/gme_top_eco/base_route_drc.rpt -verbose 1 -droute_end_iter 1]} message]} {
  puts $report "stopped: $message"
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    puts $report "pin without access point: $pin"
  }
} else {
  puts $report "ended"
}
close $report
