# Holds a level's database to the targets of the specification that sign-off
# does not measure.
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/limits.tcl

set level $::env(OWN_LEVEL)
set targets [dict get {tile {utilization aspect slvt chain_hop clock} top {channels slvt clock}} $level]

# fewer targets, for a test or for the tile figures that the top takes
if {[info exists ::env(OWN_ONLY)]} {
  set targets $::env(OWN_ONLY)
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {name figure limit ok {note ""}} {
  puts [format "%-16s %-14s %-18s %s%s" $name $figure $limit [expr {$ok ? "PASS" : "FAIL"}] \
    [expr {$note eq "" ? "" : "  ($note)"}]]
  if {!$ok} { incr ::failures }
}

# standard cells without fill, taps and decaps
set logic_cells {}
set tap_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    lappend tap_cells $inst
  } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
    lappend logic_cells $inst
  }
}

puts [format "%-16s %-14s %-18s %s" target figure limit verdict]

# outline
if {"utilization" in $targets} {
  set area 0.0
  foreach inst [concat $logic_cells $tap_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
  set figure [expr {100.0 * $area / $core_area}]
  lassign $limit(utilization) low high
  judge utilization [format "%.1f%%" $figure] "$low to $high%" [expr {$figure >= $low && $figure <= $high}] \
    [format "%.1f of %.1f um2, taps counted, fill and decap not" $area $core_area]
}

if {"aspect" in $targets} {
  set die [$block getDieArea]
  set figure [expr {double([$die dy]) / [$die dx]}]
  lassign $limit(aspect) low high
  judge aspect [format "%.3f" $figure] "$low to $high" [expr {$figure >= $low && $figure <= $high}] \
    [format "height/width of %.2f x %.2f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
}

# channels between the tiles of the row
if {"channels" in $targets} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gme_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set gaps {}
  set rows [llength [lsort -unique [lmap box $boxes {lindex $box 2}]]]
  for {set k 1} {$k < [llength $boxes]} {incr k} {
    lappend gaps [expr {([lindex $boxes $k 0] - [lindex $boxes [expr {$k - 1}] 1]) / $micron}]
  }
  if {[llength $gaps] == 0} {
    judge channels N/A "at most $limit(channel_um) um" 0 "[llength $boxes] gme_tile instances"
  } else {
    set widest [tcl::mathfunc::max {*}$gaps]
    set narrowest [tcl::mathfunc::min {*}$gaps]
    judge channels [format "%.2f um" $widest] "at most $limit(channel_um) um" \
      [expr {$widest <= $limit(channel_um) && $narrowest >= 0 && $rows == 1}] \
      [format "%d tiles in %d row, channels %.2f to %.2f um" [llength $boxes] $rows $narrowest $widest]
  }
}

# threshold flavours
if {"slvt" in $targets} {
  set slvt 0
  foreach inst $logic_cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
  }
  set count [llength $logic_cells]
  set figure [expr {$count ? 100.0 * $slvt / $count : 0.0}]
  judge slvt [format "%.1f%%" $figure] "at most $limit(slvt_pct)%" [expr {$count > 0 && $figure <= $limit(slvt_pct)}] \
    "$slvt of $count standard cells of this level, fill, tap and decap cells left out"
}

# Register stages from chain_in to chain_out, searched breadth first over
# nets with the stages passed so far. Scan, enable and clock pins are not
# followed, and the search stops beyond a depth that no hop may reach.
if {"chain_hop" in $targets} {
  set deepest [expr {$limit(chain_hop) + 5}]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match chain_in* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
  set sources [llength $queue]
  set seen [dict create]
  set depths {}
  set beyond 0
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    if {[dict exists $seen "$net $depth"]} continue
    dict set seen "$net $depth" 1
    foreach bterm [$net getBTerms] {
      if {[string match chain_out* [$bterm getName]]} { lappend depths $depth }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set next $depth
      if {[$master findMTerm CLK] ne "NULL"} {
        if {[$master findMTerm GCLK] ne "NULL" || [[$iterm getMTerm] getName] ne "D"} continue
        incr next
        if {$next > $deepest} {
          set beyond 1
          continue
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  if {[llength $depths] == 0} {
    judge chain_hop N/A "at most $limit(chain_hop)" 0 "no path from $sources chain_in bits to chain_out"
  } else {
    set depths [lsort -integer -unique $depths]
    set figure [expr {$beyond ? "over $deepest" : [lindex $depths end]}]
    judge chain_hop $figure "at most $limit(chain_hop)" [expr {!$beyond && [lindex $depths end] <= $limit(chain_hop)}] \
      "register stages from chain_in to chain_out: [join $depths {, }], from $sources chain_in bits"
  }
}

# Clock arrival at every flop at SS, from an ideal edge at core_clk, with
# skew as the latest late arrival less the earliest early one. At the top,
# each tile's flops are its pin arrival plus the pin-to-flop range measured
# on the tile database.
if {"clock" in $targets} {
  set clock_net [[$block findBTerm core_clk] getNet]
  set direct 0
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr direct }
  }
  set limit_insertion $limit(${level}_insertion_ps)
  set limit_skew $limit(${level}_skew_ps)
  set tile_clock ""
  set tile_clock_file [expr {[info exists ::env(OWN_TILE_CLOCK)] ? $::env(OWN_TILE_CLOCK) : "none"}]
  if {$level eq "top" && [file exists $tile_clock_file]} {
    set file [open $tile_clock_file]
    set tile_clock [string trim [read $file]]
    close $file
  }

  if {$direct > 0} {
    set reason "no clock tree, core_clk drives $direct clock pins directly"
  } elseif {$level eq "top" && [llength $tile_clock] != 3} {
    set reason "no clock figures of the tile in $tile_clock_file"
  } else {
    set reason ""
    set kit $::env(FLOW_HOME)/platforms/asap7
    source $kit/liberty_suppressions.tcl
    set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "ss"}]
    set process [string toupper $corner]
    foreach lib [[ord::get_db] getLibs] {
      if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> tag]} {
        foreach file [list AO_${tag}VT_${process}_nldm_211120.lib.gz INVBUF_${tag}VT_${process}_nldm_220122.lib.gz \
            OA_${tag}VT_${process}_nldm_211120.lib.gz SEQ_${tag}VT_${process}_nldm_220123.lib \
            SIMPLE_${tag}VT_${process}_nldm_211120.lib.gz] {
          read_liberty $kit/lib/NLDM/asap7sc7p5t_$file
        }
      }
    }
    if {$level eq "top"} {
      read_liberty $kit/lib/NLDM/fakeram_256x64.lib
      if {[info exists ::env(OWN_TILE_LIB)] && [file exists $::env(OWN_TILE_LIB)]} {
        read_liberty $::env(OWN_TILE_LIB)
      } else {
        puts "note: no Liberty view of gme_tile, so its clock pins load the tree with nothing"
      }
    }
    create_clock -name core_clk -period 1000 [get_ports core_clk]
    set_propagated_clock [all_clocks]
    # the tile's own range for the top, at the transition that the top's pin
    # buffers give its clock pin
    if {[info exists ::env(OWN_CLOCK_TRANSITION)]} {
      set_input_transition $::env(OWN_CLOCK_TRANSITION) [get_ports core_clk]
    }

    set routed 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set routed 1
        break
      }
    }
    if {$routed} {
      # A net named after an instance loses its parasitics when the SPEF is
      # read back (the reader takes name:pin for an instance pin), which the
      # flow's repair stage and finishing avoid by renaming such nets. A
      # database from before them is renamed here, in this session only.
      foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
          $net rename [$net getName]_net
        }
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $kit/rcx_patterns.rules
      write_spef $::env(OWN_OUT)/$level.spef
      read_spef $::env(OWN_OUT)/$level.spef
      set parasitics "extracted"
    } else {
      # clock wires as the flow estimates them, on M5 where the tree is routed
      source $kit/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }

    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {![$master isBlock]} { lappend pins $pin }
    }
    set flops [llength $pins]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
    set note "$flops flops, rise at $process, $parasitics"
    if {[info exists ::env(OWN_CLOCK_OUT)]} {
      set file [open $::env(OWN_CLOCK_OUT) w]
      puts $file "$flops $earliest $latest"
      close $file
    }
    if {$level eq "top"} {
      lassign $tile_clock tile_flops tile_earliest tile_latest
      set top_earliest $earliest
      set top_latest $latest
      set pin_slew 0.0
      set tiles 0
      set pin_earliest inf
      set pin_latest -inf
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "gme_tile"} continue
        set pin [get_pins [$inst getName]/core_clk]
        set pin_earliest [expr {min($pin_earliest, [get_property $pin arrival_min_rise])}]
        set pin_latest [expr {max($pin_latest, [get_property $pin arrival_max_rise])}]
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise] + $tile_earliest)}]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $tile_latest)}]
        set pin_slew [expr {max($pin_slew, [get_property $pin slew_max_rise])}]
        incr tiles
      }
      set note "$flops top flops and $tiles x $tile_flops tile flops, rise at $process, $parasitics"
    }
    set skew [expr {$latest - $earliest}]
    judge clock_insertion [format "%.1f ps" $latest] "at most $limit_insertion ps" [expr {$latest <= $limit_insertion}] $note
    judge clock_skew [format "%.1f ps" $skew] "at most $limit_skew ps" [expr {$skew <= $limit_skew}] \
      [format "arrivals %.1f to %.1f ps" $earliest $latest]
    # the tile pins' own spread, the latest late arrival less the earliest
    # early one, as for the skew
    if {$level eq "top"} {
      set limit_pins $limit(tile_pin_spread_ps)
      if {$tiles < 2} {
        judge tile_pins N/A "at most $limit_pins ps" 0 "$tiles gme_tile instances"
        judge skew_floor N/A "floor + $limit(top_skew_floor_margin_ps) ps" 0 "$tiles gme_tile instances"
      } else {
        set spread [expr {$pin_latest - $pin_earliest}]
        judge tile_pins [format "%.1f ps" $spread] "at most $limit_pins ps" [expr {$spread <= $limit_pins}] \
          [format "%d tile clock pins at %.1f to %.1f ps, slew up to %.1f ps" $tiles $pin_earliest $pin_latest $pin_slew]

        # The skew has two floors, the tiles' (tile skew plus pin spread) and
        # the span of the top's own registers, which sets the figure once the
        # tile tree is tight. At SS the skew must stay within the margin of
        # the larger floor and under the cap.
        set margin $limit(top_skew_floor_margin_ps)
        set tile_skew [expr {$tile_latest - $tile_earliest}]
        set top_span [expr {$top_latest - $top_earliest}]
        set tile_floor [expr {$tile_skew + $spread + $margin}]
        set top_floor [expr {$top_span + $margin}]
        set bound [expr {max($tile_floor, $top_floor)}]
        set note [format "tile floor %.1f ps: tile skew %.1f ps + tile pins %.1f ps + %.1f ps; top floor %.1f ps: top flops %.1f to %.1f ps, %.1f ps + %.1f ps; tile flops %.1f to %.1f ps" \
          $tile_floor $tile_skew $spread $margin $top_floor $top_earliest $top_latest $top_span $margin \
          [expr {$pin_earliest + $tile_earliest}] [expr {$pin_latest + $tile_latest}]]
        if {$corner eq "ss"} {
          judge skew_floor [format "%.1f ps" $skew] [format "at most %.1f ps" $bound] [expr {$skew <= $bound}] $note
          judge skew_cap [format "%.1f ps" $skew] "at most $limit(top_skew_cap_ps) ps" [expr {$skew <= $limit(top_skew_cap_ps)}]
        } else {
          puts [format "%-16s %-14s %-18s %s" skew_floor [format "%.1f ps" $skew] [format "(%.1f ps)" $bound] \
            "judged at SS only  ($note)"]
        }
      }
    }
  }
  if {$reason ne ""} {
    judge clock_insertion N/A "at most $limit_insertion ps" 0 $reason
    judge clock_skew N/A "at most $limit_skew ps" 0 $reason
    if {$level eq "top"} {
      judge tile_pins N/A "at most $limit(tile_pin_spread_ps) ps" 0 $reason
      judge skew_floor N/A "floor + $limit(top_skew_floor_margin_ps) ps" 0 $reason
      judge skew_cap N/A "at most $limit(top_skew_cap_ps) ps" 0 $reason
    }
  }
}

puts "targets $level: $failures failed"
if {$failures} {
  exit 1
}
