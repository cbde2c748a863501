source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

# The last hold misses, mended on the routed top without new wires. The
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
