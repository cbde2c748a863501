source flow/gme_top/settings.tcl

# The heat map takes its figures from the global router of this session, so
# the saved routes are routed again, with the stage's layers and adjustments.
read_db build/gme_top/6_2_global_route.odb
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer [array names route_adjustment] {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -allow_congestion
gui::set_heatmap Routing rebuild

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] -width 2400 \
  build/gme_top/6_2_global_route_congestion.png
exit
