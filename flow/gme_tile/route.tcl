source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

read_db build/gme_tile/6_cts.odb
read_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_tile/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Signals on M2 to M6 and the clock on M4 to M6, where its estimate lies.
# M2 carries the rails and nearly every pin access, so half of its tracks are
# kept from the global router, and M3 loses 30%. At the platform's flat 25%
# the tile routed globally with M2 at 84,198 of 190,984 edges. With these
# adjustments M2 took 66,249 and M4 and M5 the rest, at the same wire length
# and with no overflow. At 60% and 50% on M2 and M3 it overflowed.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0.1
global_route -congestion_report_file build/gme_tile/7_route_congestion.rpt -verbose

# Repair on the routes' parasitics, then route again from scratch. The
# incremental router took over 20 minutes on one thread to reroute the nets
# of 128 hold buffers, where a whole global route takes half a minute.
# Extraction after detailed routing read one 40-load net at 355.6 ps where
# this estimate kept it under the kit's 320 ps, so slews are repaired to 75%
# of the limit here.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file build/gme_tile/7_route_congestion_repaired.rpt -verbose

# The platform's technology LEF has no antenna rules, so this finds nothing
# to repair, and there is no diode cell.
if {[check_antennas -report_file build/gme_tile/7_route_antennas.rpt] != 0} {
  error "antenna violations after global routing, see build/gme_tile/7_route_antennas.rpt"
}

write_db build/gme_tile/7_1_global_route.odb
