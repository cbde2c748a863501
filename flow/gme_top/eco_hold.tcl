source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

# Threshold swaps on the routed top, which move no wire, since each flavour
# of a cell has the same outline and pins: the tile clock pins' buffers and
# the register tree's levels, then the cells on the paths left under the
# setup margin and under the hold margin. Delay cells with only
# their nets routed again were tried first: detailed routing on the routed
# top stopped on a pin without an access point, far from the new cells
# (DRT-1231), twice.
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
set block [ord::get_db_block]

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

# The clock on the final routes, by flavour alone: the tile pins' buffers
# first (clock_balance.tcl), then the top clock leaves (leaf_trim.tcl), then
# the top registers against the tiles' flop range (clock_balance.tcl). The
# repair stage made the first and the last step on the routes before its
# repair, and its new route moved the arrivals a little.
source flow/gme_top/clock_balance.tcl
source flow/gme_top/leaf_trim.tcl
balance_tile_pins build/gme_top/6_4_hold_tile_pins.txt build/gme_top/6_4_hold.rpt
read_sdc constraints/gme_top/flow.sdc
trim_leaves build/gme_top/6_4_hold.rpt $eco_setup_margin $eco_swap_hold_margin

# The targets take the clock from an ideal edge at core_clk, where the
# constraints drive it through a BUFx4. Its slew reaches the two trees' top
# buffers differently, and in closing run J2 it put the top registers 4 ps
# later against the tiles than the targets found them, which missed the
# skew floor. The registers are aligned behind a strong driver with no input
# transition, within about 1.5 ps of the targets' edge.
set_driving_cell -lib_cell BUFx24_ASAP7_75t_SL -pin Y -input_transition_rise 0 -input_transition_fall 0 \
  [get_ports core_clk]
align_registers build/gme_top/6_4_hold.rpt
read_sdc constraints/gme_top/flow.sdc

slack_report build/gme_top/6_4_hold.rpt "after the clock tree swaps, on the same parasitics"

# The cell outputs along a path, taken before any swap, since a swap leaves
# the path's points stale.
proc path_outputs {path} {
  lmap point [get_property $path points] {
    set pin [get_property $point pin]
    expr {[get_property $pin direction] eq "output" ? $pin : [continue]}
  }
}

# Setup to a margin on the final routes, by the faster flavour of the cells
# on each path left under it, where hold through the cell keeps its margin.
# The route after repair can cost setup as well as hold: in the closing run
# (M3) two paths from the MF queue's read pointer came out at -2.2 ps, with
# five R cells on them.
set faster {R L L SL}
set changes 0
set report [open build/gme_top/6_4_hold.rpt a]
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max $eco_setup_margin] {
    lappend endpoints [get_property $path_end endpoint]
  }
  puts $report "setup pass $pass: [llength $endpoints] endpoints under $eco_setup_margin ps"
  if {![llength $endpoints]} break
  foreach pin $endpoints {
    foreach output [path_outputs [lindex [find_timing_paths -to $pin -path_delay max] 0]] {
      set slack [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
      if {$slack >= $eco_setup_margin} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour] || ![dict exists $faster $flavour]} continue
      set new [$db findMaster $stem[dict get $faster $flavour]]
      if {$new eq "NULL" || $new eq $master} continue
      $inst swapMaster $new
      if {[get_property $output slack_min] < $eco_swap_hold_margin} {
        $inst swapMaster $master
        continue
      }
      incr changes
      puts $report [format "  %s at %.1f ps: %s %s to %s, now %.1f ps" [get_full_name $pin] $slack \
        [$inst getName] [$master getName] [$new getName] \
        [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]]
    }
  }
}
puts $report "cells swapped for setup $changes"
close $report
slack_report build/gme_top/6_4_hold.rpt "after the setup swaps, on the same parasitics"

# Hold to a margin on the final routes. The repair stage routes the whole
# top again after repairing hold to 10 ps, and that moved arrivals at FF by
# up to 13.3 ps (runs U5 and M2). Here cells only change flavour, so no wire
# moves and the margin stands as timed. Each register input under the margin
# gets the slower flavour of the cells on its worst path, the launching
# register first, where setup through the cell keeps the repair's margin.
set slower {SL L L R}
set changes 0
set report [open build/gme_top/6_4_hold.rpt a]
for {set pass 1} {$pass <= 3} {incr pass} {
  set endpoints [lsort -real -index 0 [lmap pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    expr {$slack < $eco_swap_hold_margin ? [list $slack $pin] : [continue]}
  }]]
  puts $report "pass $pass: [llength $endpoints] register inputs under $eco_swap_hold_margin ps"
  if {![llength $endpoints]} break
  foreach entry $endpoints {
    set pin [lindex $entry 1]
    foreach output [path_outputs [lindex [find_timing_paths -to $pin -path_delay min] 0]] {
      set slack [get_property $pin slack_min]
      if {$slack >= $eco_swap_hold_margin} break
      set inst [sta::sta_to_db_inst [get_cells -of_objects $output]]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavour] || ![dict exists $slower $flavour]} continue
      set new [$db findMaster $stem[dict get $slower $flavour]]
      if {$new eq "NULL" || $new eq $master} continue
      $inst swapMaster $new
      if {[get_property $output slack_max] < $eco_setup_margin} {
        $inst swapMaster $master
        continue
      }
      incr changes
      puts $report [format "  %s at %.1f ps: %s %s to %s, now %.1f ps" [get_full_name $pin] $slack \
        [$inst getName] [$master getName] [$new getName] [get_property $pin slack_min]]
    }
  }
}
puts $report "cells swapped $changes"
close $report
# timed again from the parasitics, since the incremental update after many
# swaps once read a setup slack of -596 ps that a fresh timing did not
foreach corner {ss ff} {
  read_spef -corner $corner build/gme_top/6_3_eco.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report build/gme_top/6_4_hold.rpt "after the swaps, on the same parasitics, timed again"

# SRAM pins and the enables of their clock gates
set sram_inputs {}
set sram_outputs {}
set sram_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getName] eq "clk"} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend sram_enables [get_pins "[[$driver getInst] getName]/ENA"]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend sram_inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend sram_outputs $pin
    }
  }
}
set sram_report build/gme_top/6_4_hold_sram.rpt
file delete $sram_report
foreach {corner side} {ss max ff min} {
  report_checks -path_delay $side -scenes $corner -to $sram_inputs -group_path_count 8 -format end >> $sram_report
  report_checks -path_delay $side -scenes $corner -to $sram_enables -group_path_count 6 -format end >> $sram_report
  report_checks -path_delay $side -scenes $corner -through $sram_outputs -group_path_count 8 -format end >> $sram_report
}
foreach {corner side} {ss max ff min} {
  report_checks -path_delay $side -scenes $corner -to $sram_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $sram_report
  report_checks -path_delay $side -scenes $corner -to $sram_enables -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $sram_report
}

write_db build/gme_top/6_4_hold.odb
