# Clock leaves of the routed top, trimmed by threshold flavour. Each flavour
# of a cell has the same outline and pins, so a swap moves no wire.
#
# The tree stage balances the mean arrival of each branch (a clock gate or a
# free-running leaf) on estimated wires. Inside a branch the leaves still
# differ: on the routes of closing run Z3 the leaves beside the clock gate of
# mf_queue entries[26] came 38 ps ahead of its far ones, and leaves of 32
# flops under the RE FIFO's gates came about 15 ps after leaves of a few
# flops. The top flops then spread over 339.4 to 437.0 ps at SS, and the top
# skew was 97.6 ps against the cap of 90 ps of the top's skew rule.
#
# Here the cell that drives the clock pins of the earliest top flop (a leaf
# buffer, or a clock gate that drives its flops itself) takes the slower
# flavour, and the one of the latest flop the faster, one step at a time,
# for as long as the top flops' range at SS narrows. A swap stands only
# where every register pin below the cell keeps its setup slack and its hold
# slack, or the stage's margins if those were smaller. The register tree's
# alignment to the tiles (align_registers) follows and centres the narrowed
# range.
#
# The derates scale every clock path alike, so the same flops are the
# earliest and the latest with them as without, and the search runs with the
# constraints' derates in force for the slack checks. The report gives the
# range without derates, as the targets take it, before and after.

# the cell driving the clock pin of each top flop, and the flops it drives
proc leaf_drivers {} {
  set db [ord::get_db]
  set drivers [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[$master isBlock]} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no cell drives the clock pin [get_full_name $pin]"
    }
    dict lappend drivers [[$driver getInst] getName] $pin
  }
  return $drivers
}

# earliest early and latest late rise arrival at SS of each driver's flops
proc leaf_spans {drivers} {
  set spans [dict create]
  dict for {name pins} $drivers {
    dict set spans $name [clock_span $pins ss]
  }
  return $spans
}

proc range_of {spans} {
  set early inf
  set late -inf
  dict for {name span} $spans {
    set early [expr {min($early, [lindex $span 0])}]
    set late [expr {max($late, [lindex $span 1])}]
  }
  list $early $late
}

# worst setup and hold slack over the data and output pins of flops
proc leaf_slacks {clock_pins} {
  set setup inf
  set hold inf
  foreach clock_pin $clock_pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
      if {$pin eq $clock_pin} continue
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  list $setup $hold
}

proc trim_leaves {report_name setup_margin hold_margin {limit 200}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set slower {SL L L R}
  set faster {R L L SL}
  set drivers [leaf_drivers]
  set spans [leaf_spans $drivers]
  lassign [range_of $spans] first_early first_late
  # sides that can no longer move: {driver early|late}
  set stuck [dict create]
  set changes {}
  set refused 0
  for {set step 0} {$step < $limit} {incr step} {
    lassign [range_of $spans] early late
    set moved 0
    foreach side {early late} {
      # the driver that holds this end of the range
      set holder ""
      dict for {name span} $spans {
        if {$side eq "early" && [lindex $span 0] == $early || $side eq "late" && [lindex $span 1] == $late} {
          set holder $name
          break
        }
      }
      if {$holder eq "" || [dict exists $stuck [list $holder $side]]} continue
      set inst [$block findInst $holder]
      set original [$inst getMaster]
      set table [expr {$side eq "early" ? $slower : $faster}]
      if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$original getName] -> stem flavour] || ![dict exists $table $flavour]} {
        dict set stuck [list $holder $side] 1
        continue
      }
      set master [$db findMaster $stem[dict get $table $flavour]]
      if {$master eq "NULL" || $master eq $original} {
        dict set stuck [list $holder $side] 1
        continue
      }
      set pins [dict get $drivers $holder]
      lassign [leaf_slacks $pins] setup_before hold_before
      $inst swapMaster $master
      lassign [leaf_slacks $pins] setup_after hold_after
      set span [clock_span $pins ss]
      set new_spans [dict replace $spans $holder $span]
      lassign [range_of $new_spans] new_early new_late
      set kept [expr {$setup_after >= min($setup_before, $setup_margin) && $hold_after >= min($hold_before, $hold_margin) \
        && $new_late - $new_early <= $late - $early}]
      if {!$kept} {
        $inst swapMaster $original
        dict set stuck [list $holder $side] 1
        incr refused
        continue
      }
      set spans $new_spans
      set moved 1
      lappend changes [format "%s %s to %s (%s end, setup %.1f to %.1f ps, hold %.1f to %.1f ps)" $holder \
        [$original getName] [$master getName] $side $setup_before $setup_after $hold_before $hold_after]
      break
    }
    if {!$moved} break
  }
  lassign [range_of $spans] last_early last_late

  set report [open $report_name a]
  puts $report "top clock leaves by flavour, top flops' range at SS with the constraints' derates"
  puts $report [format "  before %.1f to %.1f ps (%.1f ps), after %.1f to %.1f ps (%.1f ps)" \
    $first_early $first_late [expr {$first_late - $first_early}] $last_early $last_late [expr {$last_late - $last_early}]]
  puts $report "  cells swapped [llength $changes], swaps refused $refused"
  foreach change $changes {
    puts $report "    $change"
  }
  close $report
}
