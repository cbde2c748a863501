source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

read_db build/gme_tile/5_1_global_place.odb
read_libraries {ss ff}
read_sdc constraints/gme_tile/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# The chains are stitched by odb edits, which the parasitics estimator does
# not follow, so they come before it runs in this session (else EST-0104).
source flow/gme_tile/stitch.tcl
estimate_parasitics -placement

# Scan enable tree. scan_en reaches every scan flop and clock gate, and
# repair_design strings such a net into a chain of slew buffers across the
# tile. Instead its loads are halved across their wider spread until each
# group is small enough for one buffer, placed at the group's centre, and the
# same is done to those buffers in turn.
proc groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set spread {}
  foreach axis {1 2} {
    set values [lsort -integer [lmap load $loads {lindex $load $axis}]]
    lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
  }
  set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [groups [lrange $sorted $half end] $limit]]
}

proc buffer_by_location {net limit cell name} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend loads [list $pin $x $y]
  }
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach group [groups $loads $limit] {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($count * $micron)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($count * $micron)}]
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name
  }
}

buffer_by_location [get_nets scan_en] 32 BUFx6f_ASAP7_75t_L scan_enable_leaf
buffer_by_location [get_nets scan_en] 16 BUFx12f_ASAP7_75t_L scan_enable_branch
buffer_by_location [get_nets scan_en] 16 BUFx16f_ASAP7_75t_L scan_enable_root

buffer_ports -inputs -outputs
repair_design
# the margin is kept for legalization and the clock tree
repair_timing -setup -repair_tns 100 -setup_margin 20

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# repair buffers onto the supply nets
global_connect

write_db build/gme_tile/5_place.odb
write_def build/gme_tile/5_place.def

# figures
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set report [open build/gme_tile/5_place.rpt w]

puts $report [format "setup WNS at SS   %7.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]
puts $report [format "setup TNS at SS   %7.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]
puts $report [format "hold WNS at FF    %7.1f ps (repaired after the clock tree)" [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]

set area 0.0
set flavours [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr flavours $flavour
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts $report [format "utilization       %7.1f%% (%.1f of %.1f um2)" [expr {100 * $area / $core_area}] $area $core_area]
puts $report [format "cells             %7d" $cells]
foreach flavour {L R SL} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $report [format "  %-4s            %7d (%.1f%%)" ${flavour}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report "scan chains       [join $chain_lengths {, }]"

# the chain_in minimum in the constraints rests on this figure
set fastest {}
foreach port [get_ports chain_out_*] {
  set pin [sta::get_port_pin_error port $port]
  lappend fastest [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}
puts $report [format "chain_out clock-to-output at FF, fastest bit %.1f ps" [tcl::mathfunc::min {*}$fastest]]
close $report

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout slew cap} -digits 1 > build/gme_tile/5_place_paths.rpt
