source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top/repair_trial/reroute.tcl

read_db $trial/inputs/6_2_route.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $trial/2_patch.rpt w]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the routed top"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed top"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

rename_buffer_nets

# The clock tree swaps belong to the base as well, and go in before the
# global router starts: a swap seen by the incremental router marks the
# cell's nets for a new route and removes their wires, although a flavour
# has the outline and pins of the cell that it replaces. In the first patch
# of run T1 they came after its start, and 275 clock nets were routed anew.
set changes [read_lines $trial/1_changes.txt]
foreach line [lsearch -all -inline -index 0 $changes clock] {
  lassign $line kind name master_name
  [find_inst $name] swapMaster [find_master $master_name]
}

# The global router sees the netlist change from here on, and routes again
# only the nets whose pins change.
set pins_before [net_pins]
set signatures [wire_signatures]
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc connect_pin {iterm net_name} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [find_net $net_name]
  }
}

# change list of the repair session
set counts [dict create]
set added {}
set places [dict create]
foreach line $changes {
  set words [lassign $line kind]
  dict incr counts $kind
  switch $kind {
    clock {}
    net {
      lassign $words name type
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
    }
    resize - move {
      if {$kind eq "resize"} {
        set words [lassign $words name master_name]
        set inst [find_inst $name]
        $inst swapMaster [find_master $master_name]
      } else {
        set words [lassign $words name]
        set inst [find_inst $name]
      }
      lassign $words x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    remove {
      odb::dbInst_destroy [find_inst [lindex $words 0]]
    }
    cell {
      lassign $words name master_name x y orient connections module
      set parent [$block getTopModule]
      if {$module ne ""} {
        set parent [$block findModInst $module]
        if {$parent eq "NULL"} {
          error "no module instance $module for $name"
        }
        set parent [$parent getMaster]
      }
      set inst [odb::dbInst_create $block [find_master $master_name] $name 0 $parent]
      foreach {pin net_name} $connections {
        connect_pin [$inst findITerm $pin] $net_name
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set places $name [list $x $y]
      lappend added $inst
    }
    rewire {
      lassign $words name pin net_name
      connect_pin [[find_inst $name] findITerm $pin] $net_name
    }
    port {
      lassign $words name net_name
      set bterm [$block findBTerm $name]
      if {[$bterm getNet] ne "NULL"} {
        $bterm disconnect
      }
      if {$net_name ne ""} {
        $bterm connect [find_net $net_name]
      }
    }
    drop {
      set net [find_net [lindex $words 0]]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "net [lindex $words 0] keeps pins after the change list"
      }
      odb::dbNet_destroy $net
    }
    default {
      error "unknown change: $line"
    }
  }
}
puts $report "change list: [join [lmap {kind count} $counts { format "%s %d" $kind $count }] {, }]"

# The new cells stand at the repair session's places, which were legal
# there. They are legalized again with every other cell locked, and any
# move is reported.
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
set moves [lmap inst $added {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  expr {$new_x != $x || $new_y != $y ? [$inst getName] : [continue]}
}]
puts $report "new cells moved by legalization [llength $moves] of [llength $added] [lrange $moves 0 9]"
check_placement -verbose
global_connect

foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} &&
        [[$iterm getMTerm] getIoType] eq "INPUT"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

set changed_nets [changed_nets $pins_before]
puts $report "nets with changed pins [llength $changed_nets]"
close $report
global_route_changed $changed_nets $signatures $trial/2_route
