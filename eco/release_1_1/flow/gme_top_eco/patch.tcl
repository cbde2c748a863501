source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top_eco/settings.tcl
source flow/gme_top_eco/reroute.tcl

read_db build/gme_top/6_final.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set report [open build/gme_top_eco/1_patch.rpt w]

# Fill goes back in after the route. Every other cell keeps its place.
remove_fillers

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
set out [open build/gme_top_eco/1_patch_start.txt w]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  puts $out [$inst getName]
}
close $out

# nets whose pins the patch touches
set changed [dict create]
proc mark_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

# The database keeps a bit's brackets escaped, as Verilog's escaped names give them.
proc odb_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    error "no net $name in the routed top"
  }
  return $net
}

# The new flops are scan flops from the start, as the scan stage makes them.
proc scan_master {name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return $name
}

# plan
set plan [open build/gme_top_eco/cones.txt]
set added {}
set removed {}
set moved_pins 0
while {[gets $plan line] >= 0} {
  set words [lassign $line kind]
  switch $kind {
    net {
      odb::dbNet_create $block [odb_name [lindex $words 0]]
    }
    cell {
      set connections [lassign $words name master_name]
      set master [$db findMaster [scan_master $master_name]]
      if {$master eq "NULL"} {
        error "no master [scan_master $master_name]"
      }
      set inst [odb::dbInst_create $block $master [odb_name $name]]
      foreach {pin net_name} $connections {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        mark_changed $net
      }
      lappend added $inst
    }
    rewire {
      lassign $words name pin net_name
      set inst [$block findInst [odb_name $name]]
      if {$inst eq "NULL"} {
        error "no instance $name in the routed top"
      }
      set iterm [$inst findITerm $pin]
      mark_changed [$iterm getNet]
      $iterm disconnect
      $iterm connect [find_net $net_name]
      incr moved_pins
    }
    remove {
      set inst [$block findInst [odb_name [lindex $words 0]]]
      if {$inst eq "NULL"} {
        error "no instance [lindex $words 0] in the routed top"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          mark_changed [$iterm getNet]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
      odb::dbInst_destroy $inst
    }
  }
}
close $plan

# nets left with no pin
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed $name
  }
}
puts $report "cells added [llength $added], removed [llength $removed], register inputs moved $moved_pins"

# Start places: each new cell at the mean of the pins that it shares nets
# with, found in rounds from the old cells, so that a cone settles between the
# registers it reads and the registers it feeds.
set dbu [$block getDbUnitsPerMicron]
set position [dict create]
foreach inst $added {
  dict set position $inst {}
}
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::position $inst]} {
    return [dict get $::position $inst]
  }
  return [$inst getLocation]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {[llength $place]} {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  set place [dict get $position $inst]
  if {![llength $place]} {
    error "no start place for [$inst getName]"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Only the new cells are legalized: the old ones are locked around the placer.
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
set distances [lmap inst $added {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] new_x new_y
  expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}
}]
puts $report [format "legalized: mean move %.2f um, largest %.2f um" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]

# new registers
set registers [lsort -dictionary [lmap inst $added {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
puts $report "new registers [llength $registers]"

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock: each new register joins the nearest leaf buffer that has room and
# keeps its registers within the leaf span, else one new leaf buffer beside
# the leaf nearest to the rest.
set span [expr {round($leaf_span * $dbu)}]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clock_leaf* [$inst getName]] || ![string match ${leaf_cell}_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    }
    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
                  [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
  }
  lappend leaves [list $inst $net [expr {[llength [$net getITerms]] - 1}] $box]
}
set unassigned {}
foreach name $registers {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  set best {}
  set best_distance {}
  set index 0
  foreach leaf $leaves {
    lassign $leaf buffer net sinks box
    if {$sinks < $leaf_size && [llength $box]} {
      lassign $box x0 y0 x1 y1
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      if {$x1 - $x0 <= $span && $y1 - $y0 <= $span} {
        lassign [center $buffer] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    lappend unassigned $inst
    continue
  }
  lassign [lindex $leaves $best] buffer net sinks box
  [$inst findITerm CLK] connect $net
  mark_changed $net
  lassign $box x0 y0 x1 y1
  lset leaves $best [list $buffer $net [expr {$sinks + 1}] \
    [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]]
  puts $report "clock $name from [$buffer getName], now [expr {$sinks + 1}] sinks"
}
if {[llength $unassigned]} {
  if {[llength $unassigned] > $leaf_size} {
    error "[llength $unassigned] new registers find no leaf with room, more than one new leaf takes"
  }
  set xs [lmap inst $unassigned { lindex [center $inst] 0 }]
  set ys [lmap inst $unassigned { lindex [center $inst] 1 }]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span ||
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
    error "the registers left for a new leaf lie beyond the leaf span"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set nearest {}
  foreach leaf $leaves {
    lassign [center [lindex $leaf 0]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [lindex $leaf 0] $distance]
    }
  }
  set sibling [lindex $nearest 0]
  set buffer [odb::dbInst_create $block [$sibling getMaster] clock_leaf_eco]
  set net [odb::dbNet_create $block clock_leaf_eco_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  mark_changed [[$sibling findITerm A] getNet]
  mark_changed $net
  foreach inst $unassigned {
    [$inst findITerm CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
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
  puts $report "clock [llength $unassigned] registers from a new leaf clock_leaf_eco, fed with [$sibling getName]"
}

# Scan: each counter goes into the chain of the nearest old register, ahead
# of that register, in bit order. The chain's scan enable net serves it too.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return [list flop [$driver getName]]
    }
    if {[[$driver getMaster] getName] eq $::tile_master} {
      return [list tile [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
proc chain_of {inst} {
  set seen {}
  while {1} {
    set found [scan_driver [$inst findITerm SI]]
    if {[lindex $found 0] ne "flop"} {
      return $found
    }
    set inst [[ord::get_db_block] findInst [lindex $found 1]]
    if {[dict exists $seen [$inst getName]]} {
      return {}
    }
    dict set seen [$inst getName] 1
  }
}

set old_flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_status [$inst getName]] ? $inst : [continue]}
}]
foreach group {sample_errors estimate_errors} {
  set members [lsearch -all -inline -glob $registers "configuration/${group}*"]
  set members [lsort -command {apply {{a b} {
    regexp {\[(\d+)} $a -> i
    regexp {\[(\d+)} $b -> j
    expr {$i - $j}
  }}} $members]
  set first [$block findInst [lindex $members 0]]
  lassign [center $first] x y
  set nearest {}
  foreach flop $old_flops {
    if {[lindex [scan_driver [$flop findITerm SI]] 0] ne "flop"} continue
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $flop $distance]
    }
  }
  set next [lindex $nearest 0]
  set chain [chain_of $next]
  set si_net [[$next findITerm SI] getNet]
  set se_net [[$next findITerm SE] getNet]
  mark_changed $si_net
  mark_changed $se_net
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $si_net
    [$inst findITerm SE] connect $se_net
    set si_net [[$inst findITerm QN] getNet]
    mark_changed $si_net
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $si_net
  puts $report "scan [llength $members] $group registers ahead of [$next getName], chain from $chain"
  dict set chains $group [list [$next getName] $chain]
}

check_placement -verbose
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# the cell list for the records and the [frozen] table
set out [open build/gme_top_eco/1_patch_cells.txt w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach entry $removed {
  puts $out "removed $entry"
}
close $out
puts $report "nets with changed pins [dict size $changed]"
close $report
write_db build/gme_top_eco/1_patch.odb

# global route of the changed nets; droute.sh routes them in detail
set changed_nets [changed_nets $pins_before]
set out [open build/gme_top_eco/1_patch_nets.txt w]
puts $out [join [lsort $changed_nets] \n]
close $out
global_route_changed $changed_nets $signatures build/gme_top_eco/2_route
