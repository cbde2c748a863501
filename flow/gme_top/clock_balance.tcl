# Flavour swaps on the clock tree of the routed top. Each flavour of a cell
# has the same outline and pins, so a swap moves no wire. The repair stage
# (eco.tcl) runs both procedures on the extracted routes before its repair,
# so that the repair sees the clock as it will stay, and the hold stage
# (eco_hold.tcl) runs them again on the final routes, since the repair
# stage's new route moves the arrivals a little.
#
# Both time the clock at SS and FF without derates, the latest late arrival
# less the earliest early one, as the targets take skew and pin spread. They
# leave the derates at 1.0, so the caller reads the constraints again.

proc clock_without_derates {} {
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side $kind 1.0
    }
  }
}

# earliest early and latest late rise arrival of pins at a corner, in ps
proc clock_span {pins corner} {
  sta::worst_slack_cmd max
  set early inf
  set late -inf
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set found [::clock_arrival::edges $vertex rise $side]
      if {![dict exists $found [list core_clk $corner rise]]} {
        error "no $side clock arrival at [get_full_name $pin] at $corner"
      }
      set time [sta::time_sta_ui [dict get $found [list core_clk $corner rise]]]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    }
  }
  list $early $late
}

proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gme_tile"} {
      lappend pins [get_pins [$inst getName]/core_clk]
    }
  }
  return $pins
}

proc flavour_stem {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> stem]} {
    error "$master_name has no flavours"
  }
  return $stem
}

# Tile clock pins. The clock tree stage balances them on estimated wires,
# within 0.5 ps. After routing, the wires from the pairs' buffers to the
# pins' own buffers took 29.0 to 37.3 ps, longest at tiles 0 and 1, and one
# pair's buffer came 7 ps early, so the pins were 21.0 ps apart against
# 15 ps (run M2); on run D1 they were 33.9 ps apart. The threshold flavour of
# a buffer moves the pins below it and no wire. Each buffer of the three
# lowest levels is timed in each flavour at both corners, since flavours do
# not track each other across corners, and tile_pin_balance.py picks the set
# with the least spread at the worse corner, with no pin later than the
# latest before, so that the skew cannot grow.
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

proc balance_tile_pins {table_name report_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  clock_without_derates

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

  set base [tile_pin_times $pins]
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
    set stem [flavour_stem [$original getName]]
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
  set report [open $report_name a]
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
}

# The top registers inside the tiles' flop range. The clock tree stage puts
# the middle of the top flops' range on the middle of the tiles' flop range
# at SS on estimated wires, each tile's flops being its pin arrival plus the
# tile's own range (TILE_CLOCK_SS and TILE_CLOCK_FF: early min, mean, late
# max, from an undriven pin at the transition that the pin buffers give).
# On the routes of run D1 the top registers came out 25 ps early of that
# middle, at 342.3 to 409.0 ps against the tiles' 367.6 to 459.8 ps, and the
# top skew was 117.4 ps against a floor of 94.2 ps.
#
# The register tree is a trunk of equal levels down to the group buffers, so
# every top register passes exactly one buffer of each such level, and
# giving a whole level one flavour moves every register by about the same
# time. The tile tree's root buffers (and any delay cells above them) move
# every tile alike. Each such level is timed in each flavour at SS and FF,
# and the set of flavours is chosen that keeps the top flops' range inside
# the tiles' at SS first and at FF next, then nearest the middle at SS, with
# the fewest changes. The shifts of the levels are taken to add up, and the
# result is timed again and reported beside the prediction.

# For each clock buffer below core_clk: its depth in buffers from the port,
# and the number of top flops and of tile clock pins below it, through
# buffers and clock gates.
proc clock_cones {flop_names} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm core_clk] getNet]
  set ::clock_cone_info [dict create]
  proc cone_of {net depth} {
    set flops 0
    set tiles 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lassign [cone_of [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_flops below_tiles
        dict set ::clock_cone_info [$inst getName] [list $depth $below_flops $below_tiles]
        incr flops $below_flops
        incr tiles $below_tiles
      } elseif {[$master findMTerm GCLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lassign [cone_of [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]] below_flops below_tiles
          incr flops $below_flops
          incr tiles $below_tiles
        }
      } elseif {$name eq "gme_tile"} {
        incr tiles
      } elseif {[dict exists $::clock_flop_names "[$inst getName]/[[$iterm getMTerm] getName]"]} {
        incr flops
      }
    }
    list $flops $tiles
  }
  set ::clock_flop_names $flop_names
  lassign [cone_of $clock_net 0] flops tiles
  list $flops $tiles $::clock_cone_info
}

proc align_registers {report_name} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  clock_without_derates
  set tile_range [dict create ss $::env(TILE_CLOCK_SS) ff $::env(TILE_CLOCK_FF)]
  dict for {corner figures} $tile_range {
    if {[llength $figures] != 3} {
      error "no flop arrival range of the tile at $corner (early min, mean, late max): '$figures'"
    }
  }
  set flop_pins {}
  set flop_names [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} continue
    lappend flop_pins $pin
    set iterm [sta::sta_to_db_pin $pin]
    dict set flop_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  set tile_pins [tile_clock_pins]
  lassign [clock_cones $flop_names] all_flops all_tiles cones
  if {$all_flops != [llength $flop_pins] || $all_tiles != [llength $tile_pins]} {
    error "the clock tree from core_clk reaches $all_flops of [llength $flop_pins] top flops and $all_tiles of [llength $tile_pins] tile pins"
  }

  # levels: {kind buffers}
  set by_depth [dict create]
  set levels {}
  dict for {name info} $cones {
    lassign $info depth flops tiles
    if {$tiles == 0 && $flops > 0} {
      dict lappend by_depth $depth $name
    } elseif {$tiles == $all_tiles && $flops == 0} {
      lappend levels [list tiles [list $name]]
    }
  }
  foreach depth [lsort -integer [dict keys $by_depth]] {
    set names [dict get $by_depth $depth]
    set count [tcl::mathop::+ {*}[lmap name $names {lindex [dict get $cones $name] 1}]]
    if {$count == $all_flops} {
      lappend levels [list registers $names]
    }
  }
  if {![llength $levels]} {
    error "no clock tree level that moves every top register or every tile alike"
  }
  # every combination is timed from the levels' shifts, so their number is
  # held to 3^12; the levels nearest the root are kept
  set dropped [expr {max(0, [llength $levels] - 12)}]
  if {$dropped} {
    set tile_levels [lsearch -all -inline -index 0 $levels tiles]
    set register_levels [lsearch -all -inline -index 0 $levels registers]
    set levels [concat $tile_levels [lrange $register_levels 0 end-$dropped]]
  }

  # ranges at each corner: top {early late}, tile pins {early late}
  proc measure_ranges {flop_pins tile_pins} {
    set found {}
    foreach corner {ss ff} {
      lappend found {*}[clock_span $flop_pins $corner] {*}[clock_span $tile_pins $corner]
    }
    return $found
  }
  set base [measure_ranges $flop_pins $tile_pins]

  # each level in each flavour, against the base
  set options {}
  foreach level $levels {
    lassign $level kind names
    set originals [lmap name $names {[$block findInst $name] getMaster}]
    set level_options [list [list keep [lrepeat 8 0.0]]]
    foreach flavour {L R SL} {
      set masters {}
      set same 1
      foreach name $names original $originals {
        set master [$db findMaster [flavour_stem [$original getName]]$flavour]
        if {$master eq "NULL"} {
          set same -1
          break
        }
        if {$master ne $original} { set same 0 }
        lappend masters $master
      }
      if {$same != 0} continue
      foreach name $names master $masters {
        [$block findInst $name] swapMaster $master
      }
      set now [measure_ranges $flop_pins $tile_pins]
      lappend level_options [list $flavour [lmap a $now b $base {expr {$a - $b}}]]
      foreach name $names original $originals {
        [$block findInst $name] swapMaster $original
      }
    }
    lappend options $level_options
  }

  # choice over every combination of the levels' options
  set tiles_ss [dict get $tile_range ss]
  set tiles_ff [dict get $tile_range ff]
  proc alignment_cost {ranges tiles_ss tiles_ff changes} {
    lassign $ranges top_ss_early top_ss_late pin_ss_early pin_ss_late top_ff_early top_ff_late pin_ff_early pin_ff_late
    set cost [expr {0.1 * $changes}]
    foreach corner {ss ff} weight {10.0 3.0} middle_weight {1.0 0.0} {
      set tile [set tiles_$corner]
      set top_early [set top_${corner}_early]
      set top_late [set top_${corner}_late]
      set tile_early [expr {[set pin_${corner}_early] + [lindex $tile 0]}]
      set tile_late [expr {[set pin_${corner}_late] + [lindex $tile 2]}]
      set outside [expr {max(0.0, $tile_early - $top_early) + max(0.0, $top_late - $tile_late)}]
      set offset [expr {($top_early + $top_late - $tile_early - $tile_late) / 2.0}]
      set cost [expr {$cost + $weight * $outside + $middle_weight * abs($offset)}]
    }
    return $cost
  }
  set ::alignment_best [list inf {}]
  proc alignment_search {options position shifts changes choice base tiles_ss tiles_ff} {
    if {$position == [llength $options]} {
      set ranges [lmap a $base b $shifts {expr {$a + $b}}]
      set cost [alignment_cost $ranges $tiles_ss $tiles_ff $changes]
      if {$cost < [lindex $::alignment_best 0]} {
        set ::alignment_best [list $cost $choice $ranges]
      }
      return
    }
    set index 0
    foreach option [lindex $options $position] {
      set next [lmap a $shifts b [lindex $option 1] {expr {$a + $b}}]
      alignment_search $options [expr {$position + 1}] $next [expr {$changes + ($index > 0)}] \
        [concat $choice $index] $base $tiles_ss $tiles_ff
      incr index
    }
  }
  alignment_search $options 0 [lrepeat 8 0.0] 0 {} $base $tiles_ss $tiles_ff
  lassign $::alignment_best cost choice predicted

  set changed {}
  foreach level $levels level_options $options index $choice {
    lassign $level kind names
    set flavour [lindex $level_options $index 0]
    if {$flavour eq "keep"} continue
    foreach name $names {
      set inst [$block findInst $name]
      set master [$db findMaster [flavour_stem [[$inst getMaster] getName]]$flavour]
      if {$master ne [$inst getMaster]} {
        $inst swapMaster $master
      }
    }
    lappend changed "$kind level of [llength $names] buffers ([lindex $names 0] ...) to $flavour"
  }
  set after [measure_ranges $flop_pins $tile_pins]

  set report [open $report_name a]
  puts $report "top registers against the tiles' flops, arrivals without derates (top flops early late, tile pins early late)"
  puts $report "  levels timed: [llength $levels] ([llength [lsearch -all -index 0 $levels registers]] of the register tree, [llength [lsearch -all -index 0 $levels tiles]] above the tile tree; $dropped deeper register levels left out)"
  foreach title {before predicted after} ranges [list $base $predicted $after] {
    set text {}
    foreach corner {ss ff} offset {0 4} {
      lassign [lrange $ranges $offset [expr {$offset + 3}]] top_early top_late pin_early pin_late
      set tile [dict get $tile_range $corner]
      set tile_early [expr {$pin_early + [lindex $tile 0]}]
      set tile_late [expr {$pin_late + [lindex $tile 2]}]
      lappend text [format "%s top %.1f to %.1f, tiles %.1f to %.1f, skew %.1f" $corner $top_early $top_late \
        $tile_early $tile_late [expr {max($top_late, $tile_late) - min($top_early, $tile_early)}]]
    }
    puts $report [format "  %-9s %s" $title [join $text "; "]]
  }
  puts $report "  levels changed [llength $changed]"
  foreach change $changed {
    puts $report "    $change"
  }
  close $report
}
