# usage: tclsh compare.tcl BASE_ARRIVALS ROUTED_ARRIVALS REPORT LIMIT
# Moves of the FF data arrival at register inputs, rise and fall apart,
# where the worst path of that transition crosses no changed cell or net in
# either database.
lassign $argv base_name routed_name report_name limit

proc read_arrivals {file_name} {
  set arrivals [dict create]
  set in [open $file_name]
  while {[gets $in line] >= 0} {
    dict set arrivals [lrange $line 0 1] [lrange $line 2 end]
  }
  close $in
  return $arrivals
}

set base [read_arrivals $base_name]
set routed [read_arrivals $routed_name]
set moves {}
set crossing 0
set untimed 0
set missing 0
set pins [dict create]
dict for {key entry} $base {
  if {![dict exists $routed $key]} {
    incr missing
    continue
  }
  lassign $key pin edge
  lassign $entry kind base_arrival base_start base_crosses base_launch base_rerouted
  lassign [dict get $routed $key] - routed_arrival routed_start routed_crosses routed_launch routed_rerouted
  if {$base_arrival eq "-" || $routed_arrival eq "-"} {
    incr untimed
  } elseif {$base_crosses ne "" || $routed_crosses ne ""} {
    incr crossing
  } else {
    set rerouted [expr {$base_rerouted ne "" ? $base_rerouted : $routed_rerouted}]
    set launch_shift [expr {$base_start eq $routed_start ? $routed_launch - $base_launch : "-"}]
    lappend moves [list [expr {$routed_arrival - $base_arrival}] $pin $edge $kind $base_start $routed_start \
      $base_arrival $routed_arrival $launch_shift $rerouted]
    dict set pins $pin 1
  }
}
if {![llength $moves]} {
  error "no register input to compare between $base_name and $routed_name"
}

set moves [lsort -real -decreasing -command {apply {{a b} {
  set difference [expr {abs([lindex $a 0]) - abs([lindex $b 0])}]
  expr {$difference < 0 ? -1 : $difference > 0}
}}} $moves]
set largest [lindex $moves 0 0]
set over_pins [dict create]
set over_one 0
set earliest 0.0
set latest 0.0
set groups [dict create]
foreach group {rerouted untouched port register} {
  dict set groups $group [dict create group_count 0 group_largest 0.0 group_over 0 group_switched 0]
}
foreach move $moves {
  lassign $move shift pin - - base_start - - - launch_shift rerouted
  set launch_group [expr {[string first / $base_start] < 0 ? "port" : "register"}]
  dict with groups $launch_group {
    incr group_count
    set group_largest [expr {max($group_largest, abs($shift))}]
    if {abs($shift) >= $limit} {
      incr group_over
    }
  }
  set earliest [expr {min($earliest, $shift)}]
  set latest [expr {max($latest, $shift)}]
  if {abs($shift) >= $limit} {
    dict set over_pins $pin 1
  }
  if {abs($shift) >= 1.0} {
    incr over_one
  }
  set group [expr {$rerouted ne "" ? "rerouted" : "untouched"}]
  dict with groups $group {
    incr group_count
    set group_largest [expr {max($group_largest, abs($shift))}]
    if {abs($shift) >= $limit} {
      incr group_over
      if {$launch_shift eq "-"} {
        incr group_switched
      }
    }
  }
}
set over [tcl::mathop::+ {*}[lmap group {rerouted untouched} { dict get $groups $group group_over }]]

set report [open $report_name w]
puts $report "base    $base_name"
puts $report "routed  $routed_name"
puts $report "register input transitions in the base [dict size $base], compared [llength $moves] at [dict size $pins] inputs, crossing a changed cell or net $crossing, without a hold path $untimed, not in the routed top $missing"
puts $report [format "FF arrival moves %.3f to %+.3f ps, largest %.3f ps, %d at 1 ps or more, %d at %s ps or more at %d inputs" \
  $earliest $latest [expr {abs($largest)}] $over_one $over $limit [dict size $over_pins]]
puts $report "paths through a net that the route gave new wires (neighbours of changed nets, nets rerouted after DRT-1231), and paths through none:"
foreach group {rerouted untouched} {
  dict with groups $group {
    puts $report [format "  %-9s %6d compared, largest %.3f ps, %d at %s ps or more (%d of them from another startpoint)" \
      $group $group_count $group_largest $group_over $limit $group_switched]
  }
}
puts $report "paths from an input port, whose input delay counts from the register nearest the mean clock arrival, and paths from a register or tile:"
foreach group {port register} {
  dict with groups $group {
    puts $report [format "  %-9s %6d compared, largest %.3f ps, %d at %s ps or more" $group $group_count $group_largest $group_over $limit]
  }
}
puts $report "largest moves (move, pin, transition, kind, startpoint, base, routed, move at the launching pin, first rerouted net)"
foreach move [lrange $moves 0 19] {
  lassign $move shift pin edge kind base_start routed_start base_arrival routed_arrival launch_shift rerouted
  set start [expr {$base_start eq $routed_start ? $base_start : "$base_start, now $routed_start"}]
  set launch [expr {$launch_shift eq "-" ? "-" : [format %+.3f $launch_shift]}]
  puts $report [format "  %+8.3f  %s %s  %s  from %s  %s -> %s  launch %s  %s" $shift $pin $edge $kind $start \
    $base_arrival $routed_arrival $launch [expr {$rerouted eq "" ? "-" : $rerouted}]]
}
puts $report "largest moves on paths from a register or tile"
set shown 0
foreach move $moves {
  lassign $move shift pin edge kind base_start routed_start base_arrival routed_arrival launch_shift rerouted
  if {[string first / $base_start] < 0} continue
  set launch [expr {$launch_shift eq "-" ? "-" : [format %+.3f $launch_shift]}]
  puts $report [format "  %+8.3f  %s %s  %s  from %s  %s -> %s  launch %s  %s" $shift $pin $edge $kind $base_start \
    $base_arrival $routed_arrival $launch [expr {$rerouted eq "" ? "-" : $rerouted}]]
  if {[incr shown] == 10} break
}
puts $report "arrival figure [expr {$over == 0 ? "PASS" : "FAIL"}]: every compared arrival moved less than $limit ps"
close $report
