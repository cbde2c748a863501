# Detailed routing of an ECO's globally routed database, in a session of its
# own (run by droute.sh, one session an attempt).
#
# In:  $ECO_ROUTE_PREFIX_groute.odb, _nets.txt (the changed nets, whose wires
#      are gone), _signatures.txt (every net's wire before the ECO) and
#      _no_access.txt (nets of pins that earlier attempts found without an
#      access point, DRT-1231).
# Out: $ECO_ROUTE_PREFIX.rpt and _drc.rpt, $ECO_ROUTE_OUT.odb and .spef, and
#      the slack on the extracted routes appended to $ECO_ROUTE_OUT.rpt.
#
# Detailed routing can stop on a pin without an access point (DRT-1231), also
# on a net that was not changed. A route that stopped leaves its partial
# wires in the session, and a second detailed_route there starts from them
# (the closing run's first attempt ended so with 1,216 violations). So the
# session exits with status 3 after adding the pin's net to _no_access.txt,
# and the next attempt starts again from the globally routed database with
# that net's wires removed, so that it is routed anew in its old guides.
source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top_eco/settings.tcl
source flow/gme_top_eco/reroute.tcl

set prefix $::env(ECO_ROUTE_PREFIX)
set out_base $::env(ECO_ROUTE_OUT)
set attempt $::env(ECO_ROUTE_ATTEMPT)

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set in [open $file]
  set lines [split [read -nonewline $in] \n]
  close $in
  return [lsearch -all -inline -not -exact $lines {}]
}

read_db ${prefix}_groute.odb
set block [ord::get_db_block]
set names [read_lines ${prefix}_nets.txt]
set signatures [dict create]
foreach line [read_lines ${prefix}_signatures.txt] {
  dict set signatures [lindex $line 0] [lindex $line 1]
}
if {![dict size $signatures]} {
  error "no wire signatures in ${prefix}_signatures.txt"
}
set without_access [lsort -unique [read_lines ${prefix}_no_access.txt]]
destroy_wires $without_access
set limit [expr {$eco_reroute_factor * [llength $names]}]

set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set start [clock seconds]
set routed 0
if {[llength $names] || [llength $without_access]} {
  if {[catch {tee -variable output [list detailed_route -output_drc ${prefix}_drc.rpt -verbose 1]} message]} {
    if {$message ne "DRT-1231"} {
      error "detailed routing stopped ($message), attempt $attempt"
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {![llength $nets]} {
      error "detailed routing stopped on DRT-1231 at no net that the database names, attempt $attempt"
    }
    set nets [lsort -unique $nets]
    if {![llength [lmap net $nets { if {$net in $without_access} continue; set net }]]} {
      error "detailed routing stopped on DRT-1231 again at [join $nets], whose wires were already removed, attempt $attempt"
    }
    set file [open ${prefix}_no_access.txt a]
    puts $file [join $nets \n]
    close $file
    puts "DRT-1231 at [join $nets], attempt $attempt: the next attempt removes their wires"
    exit 3
  }
  set routed 1
} else {
  set file [open ${prefix}_drc.rpt w]
  close $file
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
puts $report "nets without access [llength $without_access] $without_access"
puts $report "nets with new wires $rerouted, of which neighbours $neighbours, limit $limit"
puts $report [format "detailed routing %.1f minutes, attempt %d%s" $minutes $attempt [expr {$routed ? "" : ", nothing to route"}]]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "unrouted nets $unrouted"
close $report

if {$violations || $antennas || $unrouted} {
  write_db ${prefix}_failed.odb
  error "the changed nets did not route clean, see ${prefix}.rpt"
}
if {$rerouted > $limit} {
  write_db ${prefix}_failed.odb
  error "$rerouted nets routed again, more than the limit of $limit, see ${prefix}.rpt"
}
global_connect
write_db ${out_base}.odb

# Extraction drops the router's patches, so the database is written first.
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef ${out_base}.spef
foreach corner {ss ff} {
  read_spef -corner $corner ${out_base}.spef
}
read_sdc constraints/gme_top/flow.sdc
eco_slack_report ${out_base}.rpt $::env(ECO_ROUTE_TITLE)
