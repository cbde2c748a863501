source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top_eco/settings.tcl
source flow/gme_top_eco/reroute.tcl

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
file delete build/gme_top_eco/6_3_eco.rpt

# the patch's own cells
set patch_cells [dict create]
set in [open build/gme_top_eco/1_patch_cells.txt]
while {[gets $in line] >= 0} {
  if {[lindex [split $line] 0] eq "added"} {
    dict set patch_cells [lindex [split $line] 1] 1
  }
}
close $in
set old_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    dict set old_cells [$inst getName] [$inst getPlacementStatus]
  }
}

set pins_before [net_pins]
set signatures [wire_signatures]

eco_slack_report build/gme_top_eco/6_3_eco.rpt "patched and routed, extracted"

# The resizer's repair_timing stops on this database in its moves: a
# segmentation fault without a global route in the session, RSZ-0074 with an
# incremental one (an untouched net that carries only detailed routes). Setup
# is therefore repaired by sizing the patch's cells on the extracted
# parasitics, which a cell swap leaves in place, and the global router starts
# once the sizes are set.
#
# On each path under the margin, each patch cell takes the drive or flavour
# of its function that gives the path the most slack, where hold through the
# cell keeps its margin.
set db [ord::get_db]
set usable [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^([A-Z0-9]+)x(\d+f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> function drive flavour] &&
        ![string match *x1p* [$master getName]] && ![string match *xp* [$master getName]]} {
      dict lappend usable $function $master
    }
  }
}
proc path_outputs {path} {
  lmap point [get_property $path points] {
    set pin [get_property $point pin]
    expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
  }
}
# A larger cell loads its driver, which may also drive other paths, so no
# size may lower the worst slack of the whole top.
proc worst_setup {} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]
}
proc worst_slack {pin} {
  get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack
}
set target [expr {2 * $eco_setup_margin}]
set changes 0
set report [open build/gme_top_eco/6_3_eco.rpt a]
for {set pass 1} {$pass <= 4} {incr pass} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_property $path_end endpoint]
  }
  puts $report "sizing pass $pass: [llength $endpoints] endpoints under $target ps"
  if {![llength $endpoints]} break
  foreach pin $endpoints {
    foreach output [path_outputs [lindex [find_timing_paths -to $pin -path_delay max] 0]] {
      set slack [worst_slack $pin]
      if {$slack >= $target} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]
      if {![dict exists $patch_cells [$inst getName]]} continue
      set master [$inst getMaster]
      if {![regexp {^([A-Z0-9]+)x} [$master getName] -> function] || ![dict exists $usable $function]} continue
      set best $master
      set best_slack $slack
      set floor [worst_setup]
      foreach candidate [dict get $usable $function] {
        if {$candidate eq $master || [$candidate getMTermCount] != [$master getMTermCount]} continue
        $inst swapMaster $candidate
        set now [worst_slack $pin]
        if {$now > $best_slack + 0.5 && [worst_setup] >= $floor && [get_property $output slack_min] >= $eco_hold_margin} {
          set best $candidate
          set best_slack $now
        }
      }
      $inst swapMaster $best
      if {$best ne $master} {
        incr changes
        puts $report [format "  %s at %.1f ps: %s %s to %s, now %.1f ps" [get_full_name $pin] $slack \
          [$inst getName] [$master getName] [$best getName] $best_slack]
      }
    }
  }
}
puts $report "patch cells sized $changes"
close $report
eco_slack_report build/gme_top_eco/6_3_eco.rpt "sized, on the first routes"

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

# route of the nets that repair changed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] && ![dict exists $patch_cells [$inst getName]]} {
    incr added
  }
}
set changed_nets [changed_nets $pins_before]

# The global router routes again only the nets whose change it sees, so each
# changed net is shown to it once more after its start, by taking one pin
# off the net and putting it back.
set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}
global_route -start_incremental
foreach name $changed_nets {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
set out [open build/gme_top_eco/6_3_eco_nets.txt w]
puts $out [join [lsort $changed_nets] \n]
close $out
set report [open build/gme_top_eco/6_3_eco.rpt a]
puts $report "repair cells added $added, nets to route [llength $changed_nets]"
close $report
global_route_changed $changed_nets $signatures build/gme_top_eco/6_3_eco_route
