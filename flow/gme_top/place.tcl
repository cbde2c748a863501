source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top/4_scan.odb
read_top_libraries ss
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# every endpoint constrained and every clock defined
check_setup -verbose > build/gme_top/5_place_setup.rpt
if {[file size build/gme_top/5_place_setup.rpt]} {
  error "check_setup: [string trim [read [open build/gme_top/5_place_setup.rpt]]]"
}

# The tile's timing model carries its own clock insertion in every arc, and
# the tree will clock the top's registers that much after the tile pins, at
# the tiles' mean. Until the tree exists, the tile pins are set that much
# early, so paths across the tile edge are timed as they will be.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] -filter "name == core_clk"]
set_clock_latency -$::env(TILE_CLOCK_INSERTION) $tile_clock_pins

# Global placement. Its timing-driven passes strip and rebuild buffers, so
# the scan enable tree from the scan stage is held until they are done.
set enable_tree [concat [get_nets scan_en] [get_nets scan_enable_*]]
set_dont_touch $enable_tree
set_dont_touch [get_cells scan_enable_*]
global_placement -timing_driven -density $place_density
unset_dont_touch $enable_tree
unset_dont_touch [get_cells scan_enable_*]
estimate_parasitics -placement

# electrical repair, from buffers at the ports
buffer_ports
repair_design
estimate_parasitics -placement

# setup repair
repair_timing -setup
estimate_parasitics -placement

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supply pins of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open build/gme_top/5_place.rpt w]

# slack at the slow corner
puts $report [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "setup violations %d" [sta::endpoint_violation_count max]]

# cells, area and flavours
set cells 0
set flops 0
set buffers 0
set slvt 0
set taps 0
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[regexp {^(BUF|HB|INV)} [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set blocked [expr {$blocked + [$box getDX] * [$box getDY] / double($micron * $micron)}]
}
set free_area [expr {$core_area - $macro_area - $blocked}]
puts $report [format "placed cells %d (%d flops, %d buffers and inverters), %d taps" $cells $flops $buffers $taps]
puts $report [format "slvt cells %d, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "cell area %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%% of the core with taps and macros, %.1f%% of the area left to cells" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $free_area}]]
close $report

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > build/gme_top/5_place_paths.rpt
report_tns -digits 1 >> build/gme_top/5_place.rpt

write_db build/gme_top/5_place.odb
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/gme_top/5_place.png
