source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top_eco/2_route.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top_eco/2_route.spef
}
read_sdc constraints/gme_top/flow.sdc
set block [ord::get_db_block]
set report [open build/gme_top_eco/3_repair.rpt w]

# the patch's own cells and nets
set patch_nets [dict create]
set in [open build/gme_top_eco/1_patch_nets.txt]
foreach name [split [read -nonewline $in] \n] {
  dict set patch_nets $name 1
}
close $in
set patch_cells [dict create]
set in [open build/gme_top_eco/1_patch_cells.txt]
while {[gets $in line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    dict set patch_cells [lindex $line 1] 1
  }
}
close $in

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
  }
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Repair may size, buffer and clone only on the patch: every old cell, and
# every old net whose pins the patch left alone, is held.
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts $report "held: $held_cells cells, $held_nets nets"

proc slack_report {title} {
  puts $::report $title
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $::report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps" $corner [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  flush $::report
}

# The patch's nets carry their first routes, extracted. Repair works to
# twice the release's margins on the routed top, since the second route
# moves the arrivals that it sizes against.
slack_report "patched and routed, extracted"
repair_design -slew_margin 10
repair_timing -setup -setup_margin [expr {2 * $eco_setup_margin}]
repair_timing -hold -hold_margin [expr {2 * $eco_hold_margin}] -setup_margin [expr {2 * $eco_setup_margin}]
slack_report "repaired, on the first routes and estimates for new nets"

# new repair cells are legalized with the old ones locked
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $old_cells [$inst getName]]
  }
}
check_placement -verbose

# nets to route again: those whose pins repair changed, moved or resized
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [dict get $places_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] && ![dict exists $patch_cells [$inst getName]]} {
    incr added
  }
}
puts $report "repair cells added $added, nets to route [dict size $changed]"
set out [open build/gme_top_eco/3_repair_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
close $report
write_db build/gme_top_eco/3_repair.odb
