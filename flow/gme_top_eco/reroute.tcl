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
# because it takes them for blockages.
proc reroute_nets {names signatures limit prefix} {
  set block [ord::get_db_block]
  destroy_wires $names
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt -verbose

  # Detailed routing can stop on a pin without an access point (DRT-1231),
  # also on a net that was not changed. The wires of that pin's net are
  # removed and the route is run again, so that the net is routed anew in
  # its old guides. The error carries only its ID, so the pin is read from
  # the router's output.
  set without_access {}
  set start [clock seconds]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {tee -variable output [list detailed_route -output_drc ${prefix}_drc.rpt -verbose 1]} message]} break
    if {$message ne "DRT-1231" || $attempt == 4} {
      error "detailed routing stopped ($message), attempt $attempt"
    }
    set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] { set pin }]
    set nets {}
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {![llength $nets]} {
      error "detailed routing stopped on DRT-1231 at no net that the database names ($pins)"
    }
    destroy_wires $nets
    lappend without_access {*}$nets
  }
  set minutes [expr {([clock seconds] - $start) / 60.0}]

  # nets whose wire differs from the start
  set listed [dict create]
  foreach name [concat $names $without_access] {
    dict set listed $name 1
  }
  set rerouted 0
  set neighbours 0
  dict for {name signature} [wire_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
      incr rerouted
      if {![dict exists $listed $name]} {
        incr neighbours
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }

  set drc [open ${prefix}_drc.rpt]
  set violations [llength [lsearch -all [split [read $drc] \n] violation*]]
  close $drc
  set antennas [check_antennas -report_file ${prefix}_antennas.rpt]

  set report [open ${prefix}.rpt w]
  puts $report "nets changed [llength $names]"
  puts $report "nets without access [llength [lsort -unique $without_access]] [lsort -unique $without_access]"
  puts $report "nets with new wires $rerouted, of which neighbours $neighbours, limit $limit"
  puts $report [format "detailed routing %.1f minutes, %d attempts" $minutes $attempt]
  puts $report "router violations $violations"
  puts $report "antenna violations $antennas"
  puts $report "unrouted nets $unrouted"
  close $report

  if {$violations || $antennas || $unrouted} {
    error "the changed nets did not route clean, see ${prefix}.rpt"
  }
  if {$rerouted > $limit} {
    error "$rerouted nets routed again, more than the limit of $limit, see ${prefix}.rpt"
  }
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
