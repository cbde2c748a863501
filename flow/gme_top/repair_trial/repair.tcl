source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top/repair_trial/reroute.tcl

# The repair stage's commands, from its read of the routed top up to its
# legalization, as the repair stage runs them. The session then writes what
# changed and ends without writing the database.
read_db $trial/inputs/6_2_route.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_name $trial/1_repair.rpt
file delete $report_name

rename_buffer_nets

# cells, places, connections and the module that holds each
proc cell_state {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
    set parent [[$inst getModule] getModInst]
    set module [expr {$parent eq "NULL" ? "" : [$parent getHierarchicalName]}]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins $module]
  }
  return $cells
}

proc port_nets {} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $ports
}

proc net_types {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return $nets
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $trial/1_repair_before.spef
foreach corner {ss ff} {
  read_spef -corner $corner $trial/1_repair_before.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report $report_name "routed, extracted"

# clock tree swaps
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
source flow/gme_top/clock_balance.tcl
balance_tile_pins $trial/1_repair_tile_pins.txt $report_name
align_registers $report_name
read_sdc constraints/gme_top/flow.sdc
slack_report $report_name "after the clock tree swaps, on the same parasitics"

set before_cells [cell_state]
set before_ports [port_nets]
set before_nets [net_types]

# repair, as in the repair stage
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route

foreach corner {ss ff} {
  read_spef -corner $corner $trial/1_repair_before.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report $report_name "extracted, before repair"

repair_design -slew_margin 10
repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}] -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin [expr {2 * $eco_hold_margin}] -max_buffer_percent $hold_buffer_percent

set moved {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set report [open $report_name a]
puts $report [format "cells added or resized %d" [llength $moved]]
close $report

# The change list, in the order that the patch applies it: clock tree
# swaps, new nets, resized or moved cells, removed cells, new cells, pins
# and ports on other nets, and nets that the repair removed.
set after_cells [cell_state]
set after_ports [port_nets]
set after_nets [net_types]
set counts [dict create clock 0 net 0 resize 0 move 0 remove 0 cell 0 rewire 0 port 0 drop 0]
set out [open $trial/1_changes.txt w]

dict for {name master} $routed_masters {
  set now [lindex [dict get $before_cells $name] 0]
  if {$now ne $master} {
    puts $out [list clock $name $now]
    dict incr counts clock
  }
}

dict for {name type} $after_nets {
  if {![dict exists $before_nets $name]} {
    puts $out [list net $name $type]
    dict incr counts net
  }
}

dict for {name state} $after_cells {
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] old_master old_x old_y old_orient
  lassign $state master x y orient
  if {$master ne $old_master} {
    puts $out [list resize $name $master $x $y $orient]
    dict incr counts resize
  } elseif {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
    puts $out [list move $name $x $y $orient]
    dict incr counts move
  }
}

dict for {name state} $before_cells {
  if {![dict exists $after_cells $name]} {
    puts $out [list remove $name [lindex $state 0]]
    dict incr counts remove
  }
}

dict for {name state} $after_cells {
  if {![dict exists $before_cells $name]} {
    puts $out [list cell $name {*}$state]
    dict incr counts cell
  }
}

dict for {name state} $after_cells {
  if {![dict exists $before_cells $name]} continue
  set old_pins [lindex [dict get $before_cells $name] 4]
  set pins [lindex $state 4]
  foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
    set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
    set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
    if {$net ne $old_net} {
      puts $out [list rewire $name $pin $net]
      dict incr counts rewire
    }
  }
}

dict for {name net} $after_ports {
  if {![dict exists $before_ports $name] || [dict get $before_ports $name] ne $net} {
    puts $out [list port $name $net]
    dict incr counts port
  }
}

dict for {name type} $before_nets {
  if {![dict exists $after_nets $name]} {
    puts $out [list drop $name]
    dict incr counts drop
  }
}
close $out

set report [open $report_name a]
puts $report "change list: [join [lmap {kind count} $counts { format "%s %d" $kind $count }] {, }]"
close $report
