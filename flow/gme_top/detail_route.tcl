source flow/gme_top/settings.tcl

read_db build/gme_top/6_2_global_route.odb
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer

detailed_route -output_drc build/gme_top/6_2_route_drc.rpt -verbose 1
check_antennas -report_file build/gme_top/6_2_route_antennas.rpt

set violations [llength [lsearch -all [split [read [open build/gme_top/6_2_route_drc.rpt]] \n] violation*]]
set report [open build/gme_top/6_2_route.rpt w]
puts $report "router violations $violations"
close $report

global_connect
write_db build/gme_top/6_2_route.odb
