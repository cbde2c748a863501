set step $::env(HIERARCHY_STEP)
set out $::env(HIERARCHY_OUT)
file mkdir $out

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "missing input $name: [expr {[info exists ::env($name)] ? $::env($name) : {not given}}]"
  }
  return $::env($name)
}

proc table_file {view corner} {
  file join $::out ${view}_$corner.txt
}

# Kit Liberty of one corner in every threshold flavour, and the macros' own.
proc read_corner_libraries {corner} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  set process [string toupper $corner]
  foreach flavour {R L SL} {
    foreach file [list AO_${flavour}VT_${process}_nldm_211120.lib.gz INVBUF_${flavour}VT_${process}_nldm_220122.lib.gz \
        OA_${flavour}VT_${process}_nldm_211120.lib.gz SEQ_${flavour}VT_${process}_nldm_220123.lib \
        SIMPLE_${flavour}VT_${process}_nldm_211120.lib.gz] {
      read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach file [string trim $::env(HIERARCHY_LIBS)] {
    read_liberty $file
  }
}

# Parasitics and netlist of one level's database, in a session of its own:
# extracted with the platform's rules once it is routed, else estimated from
# placement with the flow's wire settings. The platform has one set of rules,
# so one file serves both corners.
if {$step eq "parasitics"} {
  read_db [input_file HIERARCHY_DB]
  set block [ord::get_db_block]

  # insert_buffer names a new net like its buffer, and the SPEF reader then
  # takes the net's inner nodes (name:1) for pins of the buffer and drops
  # them. Such nets are renamed here, so the netlist is written here too.
  set instances [dict create]
  foreach instance [$block getInsts] {
    dict set instances [$instance getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instances $name]} {
      set new ${name}_net
      while {[$block findNet $new] ne "NULL" || [dict exists $instances $new]} {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }

  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  file delete $::env(HIERARCHY_SPEF_OUT)
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(HIERARCHY_SPEF_OUT)
  } else {
    read_corner_libraries ss
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(HIERARCHY_SPEF_OUT)
  }
  if {![file isfile $::env(HIERARCHY_SPEF_OUT)]} {
    error "no parasitics written for [$block getName]"
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HIERARCHY_NETLIST_OUT)
  puts "parasitics of [$block getName] [expr {$routed ? "extracted" : "estimated from placement"}], $renamed nets renamed"
  exit
}

# comparison of both views at both corners
if {$step eq "compare"} {
  set agreement_ps 10.0
  set hop_hold_ps 0.0
  set chain_spread_ps 20.0
  set listed 20
  set checks {ss setup ff hold}
  set failures 0
  set report [open [file join $out hierarchy.rpt] w]

  proc say {text} {
    puts $text
    puts $::report $text
  }

  proc judge {ok} {
    if {!$ok} {
      incr ::failures
    }
    expr {$ok ? "PASS" : "FAIL"}
  }

  proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
  }

  # tables of both views
  set unreached [dict create]
  set references [dict create]
  foreach view {flat model} {
    foreach {corner side} $checks {
      set name [table_file $view $corner]
      if {![file isfile $name]} {
        say "error: no $view timing at $corner ($name)"
        say "HIERARCHY FAIL"
        exit 1
      }
      set file [open $name]
      foreach line [split [read $file] \n] {
        switch -- [lindex $line 0] {
          inputs {
            say "$view $corner read [join [lrange $line 1 end] {, }]"
          }
          view {
            dict set views $view $corner [lindex $line 5]
            say "$view $corner: [lindex $line 5] clock, [lindex $line 6]"
          }
          pin {
            lassign $line - tile pin direction setup hold reached constant
            dict set pins $view $corner "$tile $pin" [list $direction $setup $hold $reached $constant]
          }
          hop {
            dict lappend hops $corner [lrange $line 1 end]
          }
          registers {
            dict set registers $corner [lindex $line 1] [lrange $line 2 end]
          }
          reference {
            dict set references $corner $view [lrange $line 1 end]
          }
          unreached {
            dict set unreached $corner [lindex $line 1] [lrange $line 2 end]
          }
        }
      }
      close $file
    }
  }

  # both views count port budgets from one register
  foreach {corner side} $checks {
    if {![dict exists $references $corner flat] || ![dict exists $references $corner model]} {
      say "error: no port reference at $corner in both views"
      say "HIERARCHY FAIL"
      exit 1
    }
    set flat_reference [dict get $references $corner flat]
    set model_reference [dict get $references $corner model]
    say "ports at $corner count from [lindex $model_reference 0] (model), [lindex $flat_reference 0] (flat)"
    if {[lindex $flat_reference 0] ne [lindex $model_reference 0]} {
      say "error: the views count port budgets from different registers at $corner"
      say "HIERARCHY FAIL"
      exit 1
    }
  }

  # Gap is model slack less flat slack, so a positive gap is a model kinder
  # than flat timing. A pin held constant, or with nothing beyond it in the
  # flat view, has no slack in either view. Any other pin without slack stops
  # the comparison.
  set problems {}
  foreach {corner side} $checks {
    set flat [dict get $pins flat $corner]
    set model [dict get $pins model $corner]
    set index [expr {$side eq "setup" ? 1 : 2}]
    set gaps {}
    set constants 0
    set open 0

    # A pin that only one view has, such as a supply pin of the model, must
    # be left open by the top.
    foreach {this other} [list $flat $model $model $flat] {
      dict for {key entry} $this {
        if {![dict exists $other $key] && [lindex $entry 3] > 0} {
          lappend problems "$key is in one view only"
        }
      }
    }
    dict for {key entry} $flat {
      if {![dict exists $model $key]} continue
      set flat_slack [lindex $entry $index]
      set model_slack [lindex [dict get $model $key] $index]
      if {$flat_slack eq "none" && $model_slack eq "none"} {
        if {[lindex $entry 4] ne "X" || [lindex [dict get $model $key] 4] ne "X"} {
          incr constants
          continue
        }
        if {[lindex $entry 3] == 0} {
          incr open
          continue
        }
      }
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        lappend problems "$key has no $side slack at $corner (flat $flat_slack, model $model_slack, [lindex $entry 3] leaf pins beyond it)"
        continue
      }
      lappend gaps [list $key [lindex $entry 0] $flat_slack $model_slack [expr {$model_slack - $flat_slack}]]
    }
    dict set compared $corner $gaps
    dict set held $corner [list $constants $open]
  }
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      say "error: $problem"
    }
    if {[llength $problems] > 20} {
      say "error: [expr {[llength $problems] - 20}] more pins without slack"
    }
    say "HIERARCHY FAIL"
    exit 1
  }

  say ""
  say "model against flat, worst slack through every tile pin, gap = model - flat"
  foreach {corner side} $checks {
    set gaps [dict get $compared $corner]
    set worst_gap 0.0
    set over 0
    foreach gap $gaps {
      set difference [lindex $gap 4]
      if {abs($difference) > abs($worst_gap)} {
        set worst_gap $difference
      }
      if {abs($difference) > $agreement_ps} {
        incr over
      }
    }
    say [format "%-2s %-5s  paths %5d  worst gap %+7.2f ps  mean gap %+7.2f ps  over %.0f ps %5d  %s" $corner $side \
      [llength $gaps] $worst_gap [mean [lmap gap $gaps {lindex $gap 4}]] $agreement_ps $over [judge [expr {$over == 0 && [llength $gaps] > 0}]]]
    lassign [dict get $held $corner] constants open
    if {$constants || $open} {
      say "   not compared: $constants pins held constant, $open pins with no load beyond them"
    }
  }

  foreach {corner side} $checks {
    say ""
    say "worst $listed pins at $corner, $side slack in ps"
    say [format "  %-48s %-6s %9s %9s %8s" pin dir flat model gap]
    set ranked [lsort -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4])}
    }}} [dict get $compared $corner]]
    foreach gap [lrange $ranked 0 [expr {$listed - 1}]] {
      lassign $gap key direction flat_slack model_slack difference
      say [format "  %-48s %-6s %9.2f %9.2f %+8.2f" [join $key /] $direction $flat_slack $model_slack $difference]
    }
  }

  # Paths into the tiles end at a check inside the model, so a gap there is
  # what clock uncertainty on the tiles' clock pins can take back. A pin's
  # uncertainty replaces the clock's, so the SDC value is the clock's plus
  # the amount shown.
  say ""
  say "paths into and out of the tiles"
  foreach {corner side} $checks {
    foreach direction {input output} {
      set gaps [lmap gap [dict get $compared $corner] {expr {[lindex $gap 1] eq $direction ? [lindex $gap 4] : [continue]}}]
      if {![llength $gaps]} continue
      set low [tcl::mathfunc::min {*}$gaps]
      set high [tcl::mathfunc::max {*}$gaps]
      set line [format "%-2s %-5s %-6s pins %5d  mean gap %+7.2f ps  worst %+7.2f ps  range %+7.2f to %+7.2f ps" \
        $corner $side $direction [llength $gaps] [mean $gaps] [expr {abs($low) > abs($high) ? $low : $high}] $low $high]
      if {$direction eq "input"} {
        set least [expr {max(0.0, $high - $agreement_ps)}]
        set most [expr {$low + $agreement_ps}]
        if {$least <= $most} {
          append line [format "  extra %s uncertainty on the tile clock pins to agree: %.1f to %.1f ps" $side $least $most]
        } else {
          append line "  no single uncertainty brings every input within $agreement_ps ps"
        }
      }
      say $line
    }
  }

  # the same gaps by pin group, a group being a bus or a single pin of the
  # block, so that the groups of the specification read off the table
  say ""
  say "gap by pin group, ps"
  say [format "  %-20s %-2s %-5s %6s %9s %9s %6s" group corner side paths worst mean over]
  set groups {}
  foreach {corner side} $checks {
    foreach gap [dict get $compared $corner] {
      dict lappend groups [regsub {\[[0-9]+\]$} [lindex $gap 0 1] {}] $corner [lindex $gap 4]
    }
  }
  foreach group [lsort -dictionary [dict keys $groups]] {
    foreach {corner side} $checks {
      set gaps {}
      foreach {gap_corner difference} [dict get $groups $group] {
        if {$gap_corner eq $corner} {
          lappend gaps $difference
        }
      }
      if {![llength $gaps]} continue
      set worst_gap 0.0
      set over 0
      foreach difference $gaps {
        if {abs($difference) > abs($worst_gap)} {
          set worst_gap $difference
        }
        if {abs($difference) > $agreement_ps} {
          incr over
        }
      }
      say [format "  %-20s %-2s %-5s %6d %+9.2f %+9.2f %6d" $group $corner $side [llength $gaps] $worst_gap [mean $gaps] $over]
    }
  }

  # chain hops, hold at FF through every bit
  say ""
  set hop_list [expr {[dict exists $hops ff] ? [dict get $hops ff] : {}}]
  set flat_ff [dict get $pins flat ff]
  set chain_outputs [llength [lmap key [dict keys $flat_ff] {expr {[string match chain_out* [lindex $key 1]] ? $key : [continue]}}]]
  set tiles [llength [dict keys [dict get $registers ff]]]
  set expected [expr {$chain_outputs / max($tiles, 1) * ($tiles - 1)}]
  say "chain hops, flat hold at ff in ps"
  set hop_slacks {}
  foreach hop [lsort -dictionary $hop_list] {
    lassign $hop from_tile from_pin to_tile to_pin
    set hold [lindex [dict get $flat_ff "$to_tile $to_pin"] 2]
    lappend hop_slacks $hold
    say [format "  %-40s %-40s %8s" $from_tile/$from_pin $to_tile/$to_pin $hold]
  }
  set numbers [lmap slack $hop_slacks {expr {$slack eq "none" ? [continue] : $slack}}]
  set worst_hop [expr {[llength $numbers] ? [tcl::mathfunc::min {*}$numbers] : "none"}]
  set negative [llength [lmap slack $numbers {expr {$slack < $hop_hold_ps ? $slack : [continue]}}]]
  set hop_line [format "chain hops %d of %d expected, worst hold %s ps, %d below %.0f ps" \
    [llength $hop_list] $expected $worst_hop $negative $hop_hold_ps]

  # chain register clock arrival, each tile on its own
  say ""
  say "chain register clock arrival in each tile, ps from the tile's clock pin"
  say [format "  %-6s %-40s %5s %5s %8s %8s %8s" corner tile in out earliest latest spread]
  set spreads {}
  set unmeasured 0
  foreach {corner side} $checks {
    dict for {tile entry} [dict get $registers $corner] {
      set arrivals [lrange $entry 3 end]
      if {[dict exists $unreached $corner $tile]} {
        set pins [dict get $unreached $corner $tile]
        say "  $corner $tile: no register found behind [llength $pins] chain pins ([lrange $pins 0 3])"
        incr unmeasured
        continue
      }
      if {[llength $arrivals] < 2} {
        say "  $corner $tile: [llength $arrivals] chain registers found"
        incr unmeasured
        continue
      }
      set pin_arrival [lindex $entry 2]
      set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $pin_arrival}]
      set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $pin_arrival}]
      if {$corner eq "ff"} {
        lappend spreads [expr {$latest - $earliest}]
      }
      say [format "  %-6s %-40s %5d %5d %8.2f %8.2f %8.2f" $corner $tile [lindex $entry 0] [lindex $entry 1] \
        $earliest $latest [expr {$latest - $earliest}]]
    }
  }

  # With an ideal clock the arrivals are those of the clock nets as they
  # stand, which no register will see, so the spread is not judged.
  set clocking [dict get $views flat ff]
  set measured [expr {$clocking eq "propagated" && !$unmeasured && [llength $spreads]}]
  if {$clocking ne "propagated"} {
    set spread "not measured with an ideal clock"
  } elseif {!$measured} {
    set spread "not measured, chain registers not found"
  } else {
    set widest [tcl::mathfunc::max {*}$spreads]
    set spread [format "%.2f ps" $widest]
  }

  say ""
  say "$hop_line  [judge [expr {[llength $hop_list] == $expected && $expected > 0 && $negative == 0 && $worst_hop ne "none" && [llength $numbers] == [llength $hop_slacks]}]]"
  say [format "chain register spread at ff, widest %s, at most %.0f ps  %s" $spread $chain_spread_ps \
    [judge [expr {$measured && $widest <= $chain_spread_ps}]]]
  say [expr {$failures ? "HIERARCHY FAIL" : "HIERARCHY PASS"}]
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# slack in ps, or none
proc slack {pin side} {
  set value [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "none"}
}

# worst slack in ps of any path through a pin, or none
proc path_slack {pin side} {
  set paths [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] -through $pin -group_path_count 1]
  worst [lmap path $paths {
    set value [get_property $path slack]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "none"}
  }]
}

proc worst {values} {
  set found none
  foreach value $values {
    if {$value ne "none" && ($found eq "none" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc items {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# leaf pins and ports on the net of a pin, across the hierarchy
proc leaf_pins {pin} {
  lmap other [items [[$pin net] connected_pin_iterator]] {
    expr {[$other is_leaf] || [$other is_top_level_port] ? $other : [continue]}
  }
}

# leaf pins on the net inside a tile's pin, with loads or drivers only
proc inner_pins {pin kind} {
  set inner [[$pin term] net]
  if {$inner eq "NULL"} {
    return {}
  }
  lmap other [items [$inner pin_iterator]] {
    expr {[$other is_leaf] && [$other is_$kind] ? $other : [continue]}
  }
}

proc clock_pin_of {instance} {
  foreach pin [items [$instance pin_iterator]] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Registers reached from a leaf pin through buffers and other cells, forward
# from a load or backward from a driver. Hold repair can put a long string of
# delay cells at a chain input, so the search goes deep, and it visits every
# cell once.
proc registers_from {pin direction} {
  set side [expr {$direction eq "forward" ? "output" : "input"}]
  set queue [list [$pin instance]]
  set seen [dict create]
  set found {}
  for {set level 0} {$level < 64 && [llength $queue]} {incr level} {
    set next {}
    foreach instance $queue {
      if {[dict exists $seen $instance]} continue
      dict set seen $instance 1
      if {[clock_pin_of $instance] ne ""} {
        lappend found $instance
        continue
      }
      foreach other_pin [items [$instance pin_iterator]] {
        if {[$other_pin net] eq "NULL" || [get_property $other_pin direction] ne $side} continue
        foreach other [leaf_pins $other_pin] {
          if {[$other is_top_level_port] || ($direction eq "forward" ? ![$other is_load] : ![$other is_driver])} continue
          lappend next [$other instance]
        }
      }
    }
    set queue $next
  }
  return $found
}

# A hierarchical pin has no arrival of its own, so the tile's clock arrives
# where the loads inside the tile take it.
proc tile_clock_loads {tile} {
  set loads [inner_pins [$tile find_pin $::clock_pin] load]
  if {![llength $loads]} {
    error "no clock load inside [get_full_name $tile]"
  }
  return $loads
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# libraries of the corner
set corner $::env(HIERARCHY_CORNER)
set view $step
read_corner_libraries $corner

# netlists
set top $::env(HIERARCHY_TOP)
set block $::env(HIERARCHY_BLOCK)
set top_netlist [input_file HIERARCHY_TOP_NETLIST]
set top_spef [input_file HIERARCHY_TOP_SPEF]
set sdc [input_file HIERARCHY_SDC]
if {$view eq "flat"} {
  set tile_spef [input_file HIERARCHY_TILE_SPEF]
  read_verilog [input_file HIERARCHY_TILE_NETLIST]
} else {
  read_liberty [input_file HIERARCHY_TILE_LIB]
}
read_verilog $top_netlist
link_design $top

# Every tile must be linked, to its netlist in the flat view and to its
# Liberty cell in the model view.
set tiles {}
foreach instance [items [[sta::top_instance] child_iterator]] {
  if {[get_name [$instance cell]] ne $block} continue
  if {$view eq "flat"} {
    set linked [expr {![$instance is_leaf] && [llength [items [$instance child_iterator]]] > 0}]
  } else {
    set linked [expr {[$instance liberty_cell] ne "NULL"}]
  }
  if {!$linked} {
    error "[get_full_name $instance] is not linked to the $view view of $block"
  }
  lappend tiles $instance
}
set tiles [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tiles]
if {[llength $tiles] != $::env(HIERARCHY_TILES)} {
  error "[llength $tiles] instances of $block in $top, $::env(HIERARCHY_TILES) expected"
}

# parasitics
read_spef $top_spef
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# Every driver with a load must have parasitics. Tie cells and unused
# outputs drive no net and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation report"
}
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq "" || ([$driver net] ne "NULL" && [llength [lmap other [leaf_pins $driver] {expr {[$other is_load] ? 1 : [continue]}}]])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] drivers with loads and without parasitics in the $view view: [lrange $missing 0 9]"
}

# Constraints as the top's flow reads them once its clock tree is built. On
# a top without a tree the flow sets each tile pin early by the tile's
# insertion, which the model carries in its arcs and the flat tile in its
# own tree.
set clocking $::env(HIERARCHY_CLOCK)
set clock_pin $::env(HIERARCHY_CLOCK_PIN)
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}

# Port budgets count from the register nearest the mean clock arrival (the
# SDC's at_mean_arrival). Here the flat view would take the tiles' registers
# into that mean, the model view only the top's, which moved every path from
# or to a port by the difference (12.5 ps at ff in run M2). The flat view
# therefore counts from the register and mean of the model view, which the
# SDC takes from port_reference.
if {$view eq "flat"} {
  set model_table [table_file model $corner]
  if {![file isfile $model_table]} {
    error "the flat view needs the model view's port reference: no $model_table"
  }
  set file [open $model_table]
  set reference [lsearch -inline -index 0 [split [read $file] \n] reference]
  close $file
  if {$reference eq ""} {
    error "no port reference in $model_table"
  }
  if {[lindex $reference 1] ne "none"} {
    set ::port_reference [dict create pin [lindex $reference 1] mean [lindex $reference 2]]
  }
}
read_sdc $sdc
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$view eq "model"} {
  set_clock_latency -$::env(HIERARCHY_TILE_INSERTION) [lmap tile $tiles {$tile find_pin $clock_pin}]
}
sta::worst_slack_cmd max

set table [open [table_file $view $corner].new w]
set read [list $top_netlist $top_spef $sdc]
if {$view eq "flat"} {
  lappend read [input_file HIERARCHY_TILE_NETLIST] $tile_spef
} else {
  lappend read [input_file HIERARCHY_TILE_LIB]
}
puts $table [list inputs {*}$read]
set mean_arrival "not known"
if {[info commands mean_clock_arrival] ne ""} {
  set mean_arrival [format "%.2f ps" [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
}
puts $table [list view $view corner $corner clock $clocking \
  "[llength $tiles] tiles, $partial drivers with some loads unannotated, mean register clock arrival $mean_arrival"]
# the register that the port budgets count from in this view
set chosen [array names ::clock_arrival::chosen -glob [get_name [lindex [all_clocks] 0]],*]
if {[llength $chosen] > 1} {
  error "several port reference registers: $chosen"
}
if {[llength $chosen]} {
  set label [string range [lindex $chosen 0] [expr {[string first , [lindex $chosen 0]] + 1}] end]
  puts $table [list reference $label [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]]
} elseif {[info exists ::port_reference]} {
  puts $table [list reference [dict get $::port_reference pin] [dict get $::port_reference mean]]
} else {
  puts $table [list reference none]
}

# Worst slack through each tile pin. In the flat view a tile pin is a
# hierarchical pin without a timing vertex, so its leaf pins beyond it are
# found: the loads on the net inside the tile for an input, and for an
# output every other load, which can be in the same tile (a scan chain that
# leaves and enters the tile). A pin with none has no slack.
#
# The slack of the side that the corner is judged on (setup at ss, hold at
# ff) is that of the worst path through the pin, found path by path. The
# slack that the timing graph keeps at a pin carries the clock
# reconvergence credit of the worst path to its endpoint, and inside a flat
# tile that path can start at a register of the tile (rst_n_q to rf_we_q,
# 37 ps at ff), whose credit then appears on every path from the top. The
# other side keeps the graph's slack, for information.
set judged [expr {$corner eq "ss" ? "setup" : "hold"}]
foreach tile $tiles {
  set tile_name [get_full_name $tile]
  foreach pin [items [$tile pin_iterator]] {
    set name [get_name $pin]
    if {$name eq $clock_pin || [$pin is_pwr_gnd]} continue
    set direction [get_property $pin direction]
    if {[$pin net] eq "NULL"} {
      set beyond {}
    } elseif {$view eq "model"} {
      set beyond [list $pin]
    } elseif {$direction eq "input"} {
      set beyond [inner_pins $pin load]
    } else {
      set own [inner_pins $pin load]
      set beyond [lmap leaf [leaf_pins $pin] {
        expr {([$leaf is_load] || [$leaf is_top_level_port]) && $leaf ni $own ? $leaf : [continue]}
      }]
    }
    foreach side {setup hold} {
      if {![llength $beyond]} {
        set found($side) none
      } elseif {$side eq $judged} {
        set found($side) [path_slack $pin $side]
      } else {
        set found($side) [worst [lmap leaf $beyond {slack $leaf $side}]]
      }
    }
    set constant [expr {[llength $beyond] ? [sta::pin_sim_logic_value [lindex $beyond 0]] : "X"}]
    puts $table [list pin $tile_name $name $direction $found(setup) $found(hold) [llength $beyond] $constant]
  }
}

# Chain hops and the clock arrival at each tile's chain registers, flat only.
# A hop is a top net from one tile's chain_out pin to another tile's chain_in
# pin, and its hold slack is that of the chain_in pin.
if {$view eq "flat"} {
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set inputs {}
    set outputs {}
    set unreached {}
    foreach pin [items [$tile pin_iterator]] {
      if {[$pin net] eq "NULL"} continue
      if {[string match chain_in* [get_name $pin]]} {
        set reached {}
        foreach leaf [inner_pins $pin load] {
          lappend reached {*}[registers_from $leaf forward]
        }
        if {![llength $reached]} {
          lappend unreached [get_name $pin]
        }
        lappend inputs {*}$reached
      }
      if {![string match chain_out* [get_name $pin]]} continue
      set reached {}
      foreach leaf [inner_pins $pin driver] {
        lappend reached {*}[registers_from $leaf backward]
      }
      if {![llength $reached]} {
        lappend unreached [get_name $pin]
      }
      lappend outputs {*}$reached
      foreach other [items [[$pin net] connected_pin_iterator]] {
        set far [get_full_name $other]
        set far_tile [string range $far 0 [expr {[string last / $far] - 1}]]
        if {[$other is_hierarchical] && $far_tile in $tile_names && [string match chain_in* [get_name $other]]} {
          puts $table [list hop $tile_name [get_name $pin] $far_tile [get_name $other]]
        }
      }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    set arrivals [lmap register [lsort -unique [concat $inputs $outputs]] {format %.2f [mid_arrival [clock_pin_of $register]]}]
    if {[llength $unreached]} {
      puts $table [list unreached $tile_name {*}$unreached]
    }
    puts $table [list registers $tile_name [llength $inputs] [llength $outputs] \
      [format %.2f [mid_arrival [lindex [tile_clock_loads $tile] 0]]] {*}$arrivals]
  }
}
close $table
file rename -force [table_file $view $corner].new [table_file $view $corner]
puts "$view view at $corner: [llength $tiles] tiles timed, table in [table_file $view $corner]"
