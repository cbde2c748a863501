source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

# Threshold swaps on the routed top, without new wires: first the buffers
# below the tile clock pins, to balance the pins (see below), then the
# registers that launch the last hold misses. The
# repair stage routes the whole top again after its repair, which moves a
# few arrivals: in run U5 one register input came out at -3.3 ps at FF where
# the stage had repaired it to +10 ps. The register that launches the worst
# path into each input that still misses hold is swapped to the slower
# threshold flavour of the same cell, whose layout has the same outline and
# pins, so the routes stand. Delay cells with only their nets routed again
# were tried first: detailed routing on the routed top stopped on a pin
# without an access point, far from the new cells (DRT-1231), twice.
read_db build/gme_top/6_3_eco.odb
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top/6_3_eco.spef
}
read_sdc constraints/gme_top/flow.sdc
set db [ord::get_db]

proc slack_report {file title} {
  set report [open $file a]
  puts $report $title
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps" $corner [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $report
}
file delete build/gme_top/6_4_hold.rpt
slack_report build/gme_top/6_4_hold.rpt "repaired top, extracted"

# The tiles' clock pins, balanced at SS on the extracted routes. The clock
# tree stage balances them on estimated wires, within 0.5 ps; after routing
# they came out 15.8 ps apart at the late arrival (make signoff at 8bd09e6,
# tiles 0 and 1 latest), against 15 ps for the whole spread of early and
# late arrivals in the specification's clock targets. The buffer below each
# tile pin drives that pin alone, so its threshold flavour moves one tile's
# arrival and no wire: each flavour is timed in turn, and the set with the
# least spread is kept, with the fewest changes among equal ones.
proc tile_pin_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "gme_tile"} continue
    set net [[$inst findITerm core_clk] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set loads [llength [$net getITerms]]
    if {$driver eq "NULL" || $loads != 2} {
      error "tile [$inst getName]: core_clk is not driven by a buffer of its own ($loads pins on its net)"
    }
    lappend buffers [list [get_pins [$inst getName]/core_clk] $driver]
  }
  return $buffers
}
proc tile_pin_arrivals {buffers} {
  lmap entry $buffers { get_property [lindex $entry 0] arrival_max_rise }
}
set buffers [tile_pin_buffers]
set before [tile_pin_arrivals $buffers]
set options {}
foreach entry $buffers {
  lassign $entry pin inst
  set original [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$original getName] -> stem]} {
    error "tile pin buffer [$inst getName] is a [$original getName], which has no flavours"
  }
  set choices {}
  foreach flavour {L R SL} {
    set master [$db findMaster $stem$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    lappend choices [list $master [get_property $pin arrival_max_rise]]
  }
  $inst swapMaster $original
  lappend options [list $original $choices]
}
set best_spread inf
set best_changes 0
set best {}
proc search {options chosen} {
  global best_spread best_changes best
  if {[llength $chosen] == [llength $options]} {
    set arrivals [lmap choice $chosen { lindex $choice 1 }]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set changes 0
    foreach choice $chosen option $options {
      if {[lindex $choice 0] ne [lindex $option 0]} { incr changes }
    }
    if {$spread < $best_spread - 0.05 || (abs($spread - $best_spread) <= 0.05 && $changes < $best_changes)} {
      set best_spread $spread
      set best_changes $changes
      set best $chosen
    }
    return
  }
  foreach choice [lindex $options [llength $chosen] 1] {
    search $options [concat $chosen [list $choice]]
  }
}
search $options {}
foreach entry $buffers choice $best {
  [lindex $entry 1] swapMaster [lindex $choice 0]
}
set after [tile_pin_arrivals $buffers]
set report [open build/gme_top/6_4_hold.rpt a]
puts $report "tile clock pins at SS, late arrival"
foreach entry $buffers old $before new $after option $options {
  lassign $entry pin inst
  puts $report [format "  %-28s %-22s %6.1f ps  %-22s %6.1f ps" [get_full_name $pin] \
    [[lindex $option 0] getName] $old [[$inst getMaster] getName] $new]
}
puts $report [format "  spread %.1f ps before, %.1f ps after (%d buffers changed)" \
  [expr {[tcl::mathfunc::max {*}$before] - [tcl::mathfunc::min {*}$before]}] \
  [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] $best_changes]
close $report
slack_report build/gme_top/6_4_hold.rpt "after the tile pins' buffers, on the same parasitics"

# slower flavour of each flavour
set slower {SL L L R}
set swapped 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack >= 0} continue
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  set start [get_property $path startpoint]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  set master [[$inst getMaster] getName]
  set report [open build/gme_top/6_4_hold.rpt a]
  if {[regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour] && [dict exists $slower $flavour] &&
      [set new [$db findMaster $stem[dict get $slower $flavour]]] ne "NULL"} {
    $inst swapMaster $new
    incr swapped
    puts $report [format "%s at %.1f ps: %s %s to %s, now %.1f ps" [get_full_name $pin] $slack \
      [$inst getName] $master [$new getName] [get_property $pin slack_min]]
  } else {
    puts $report [format "%s at %.1f ps: %s %s has no slower flavour" [get_full_name $pin] $slack [$inst getName] $master]
  }
  close $report
}
set report [open build/gme_top/6_4_hold.rpt a]
puts $report "registers swapped $swapped"
close $report
slack_report build/gme_top/6_4_hold.rpt "after the swaps, on the same parasitics"

write_db build/gme_top/6_4_hold.odb
