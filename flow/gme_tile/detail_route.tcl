source flow/gme_tile/settings.tcl

read_db build/gme_tile/7_1_global_route.odb
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

detailed_route -output_drc build/gme_tile/7_route_drc.rpt -verbose 1
check_antennas -report_file build/gme_tile/7_route_antennas.rpt

write_db build/gme_tile/7_route.odb
