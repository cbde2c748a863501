# The router rewrites the wires of non-default-rule nets without their taper
# rule entries (opcode 3) and leaves every shape where it was, so those
# entries are left out of a wire's signature.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} continue
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      set opcode [expr {[$wire getOpcode $index] & 31}]
      if {$opcode != 3} {
        lappend data $opcode [$wire getData $index]
      }
    }
    dict set signatures [$net getName] [zlib crc32 $data]
  }
  return $signatures
}

# A cell's threshold flavours share their outline and pins, so a flavour
# swap changes no net here, while a new drive strength does.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
      list [$inst getName] $cell [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }]
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# nets that are new, or whose pins were added, removed or moved
proc changed_nets {before} {
  set changed {}
  dict for {name entries} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $entries} {
      lappend changed $name
    }
  }
  return $changed
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The global router must have been started with global_route
# -start_incremental before the netlist was changed, since it only reroutes
# the nets whose changes it saw. The wires of the changed nets go first,
# because it takes them for blockages. The guides go into the database, and
# detailed routing runs on it in sessions of its own (droute.tcl).
proc global_route_changed {names signatures prefix} {
  destroy_wires $names
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt -verbose
  set out [open ${prefix}_nets.txt w]
  puts -nonewline $out [join [lsort $names] \n]
  close $out
  set out [open ${prefix}_signatures.txt w]
  dict for {name signature} $signatures {
    puts $out [list $name $signature]
  }
  close $out
  write_db ${prefix}_groute.odb
}

proc eco_slack_report {file title} {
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
