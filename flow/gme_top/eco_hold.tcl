source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

# Threshold swaps on the routed top, which move no wire, since each flavour
# of a cell has the same outline and pins: the tile clock pins' buffers, then
# the cells on the paths left under the setup margin and under the hold
# margin. Delay cells with only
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

# The tiles' clock pins, balanced on the extracted routes at SS and FF. The
# clock tree stage balances them on estimated wires, within 0.5 ps. After
# routing, the wires from the pairs' buffers to the pins' own buffers took
# 29.0 to 37.3 ps, longest at tiles 0 and 1, and one pair's buffer came 7 ps
# early, so the pins were 21.0 ps apart against 15 ps (run M2). The
# threshold flavour of a buffer moves the pins below it and no wire. Each
# buffer of the three lowest levels is timed in each flavour at both
# corners, since flavours do not track each other across corners, and
# tile_pin_balance.py picks the set with the least spread at the worse
# corner, with no pin later than the latest before, so that the skew cannot
# grow. The spread is taken as the targets take it, the latest late arrival
# less the earliest early one, without derates.
proc tile_pin_times {pins} {
  sta::worst_slack_cmd max
  lmap pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach corner {ss ff} {
      foreach side {min max} {
        set found [::clock_arrival::edges $vertex rise $side]
        if {![dict exists $found [list core_clk $corner rise]]} {
          error "no $side arrival at [get_full_name $pin] at $corner"
        }
        lappend times [sta::time_sta_ui [dict get $found [list core_clk $corner rise]]]
      }
    }
    set times
  }
}

proc spread_text {times} {
  set text {}
  foreach corner {ss ff} early_slot {0 2} {
    set early [lmap entry $times { lindex $entry $early_slot }]
    set late [lmap entry $times { lindex $entry [expr {$early_slot + 1}] }]
    lappend text [format "%s %.1f ps" $corner [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
  }
  join $text ", "
}

# each tile pin and the three buffers above it
set pins {}
set nodes [dict create]
set levels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gme_tile"} continue
  lappend pins [get_pins [$inst getName]/core_clk]
  set iterm [$inst findITerm core_clk]
  for {set level 0} {$level < 3} {incr level} {
    set net [$iterm getNet]
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "tile [$inst getName]: no buffer $level levels above its core_clk"
    }
    if {$level == 0 && [llength [$net getITerms]] != 2} {
      error "tile [$inst getName]: core_clk is not driven by a buffer of its own"
    }
    dict set levels [$driver getName] $level
    dict lappend nodes [$driver getName] [expr {[llength $pins] - 1}]
    set iterm [$driver findITerm A]
  }
}

foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}
set base [tile_pin_times $pins]
set table_name build/gme_top/6_4_hold_tile_pins.txt
set table [open $table_name w]
set index 0
foreach times $base {
  puts $table "pin $index $times"
  incr index
}
puts $table "latest [lmap slot {1 3} { tcl::mathfunc::max {*}[lmap entry $base { lindex $entry $slot }] }]"
dict for {name below} $nodes {
  set inst [$block findInst $name]
  set original [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$original getName] -> stem]} {
    error "tile clock buffer $name is a [$original getName], which has no flavours"
  }
  set below [lsort -unique -integer $below]
  puts $table "buffer $name [dict get $levels $name] $below"
  puts $table "option [$original getName] [lmap index $below { format %d:0:0:0:0 $index }]"
  foreach flavour {L R SL} {
    set master [$db findMaster $stem$flavour]
    if {$master eq "NULL" || $master eq $original} continue
    $inst swapMaster $master
    set times [tile_pin_times $pins]
    puts $table "option [$master getName] [lmap index $below {
      join [concat $index [lmap now [lindex $times $index] was [lindex $base $index] { format %.3f [expr {$now - $was}] }]] :
    }]"
  }
  $inst swapMaster $original
}
close $table

set choice [exec python3 flow/gme_top/tile_pin_balance.py $table_name]
set changed {}
foreach line [split $choice \n] {
  if {[lindex $line 0] eq "spread"} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    lappend changed "$name [[$inst getMaster] getName] to $master_name"
    $inst swapMaster [$db findMaster $master_name]
  }
}
set after [tile_pin_times $pins]
set report [open build/gme_top/6_4_hold.rpt a]
puts $report "tile clock pins, early and late arrival at SS and FF without derates"
foreach pin $pins old $base new $after {
  puts $report [format "  %-28s before %s  after %s" [get_full_name $pin] \
    [join [lmap value $old { format %6.1f $value }]] [join [lmap value $new { format %6.1f $value }]]]
}
puts $report "  buffers changed [llength $changed]"
foreach change $changed {
  puts $report "    $change"
}
puts $report "  spread before: [spread_text $base]"
puts $report "  spread after:  [spread_text $after] (expected [lindex [lsearch -inline [split $choice \n] spread*] 1] ps at the worse corner)"
close $report
read_sdc constraints/gme_top/flow.sdc

slack_report build/gme_top/6_4_hold.rpt "after the tile pins' buffers, on the same parasitics"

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

write_db build/gme_top/6_4_hold.odb
