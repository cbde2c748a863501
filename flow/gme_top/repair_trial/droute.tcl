source flow/gme_top/settings.tcl
source flow/gme_top/repair_trial/reroute.tcl

# Detailed routing of the patched top's globally routed database, in a
# session that runs no repair command. A stop on a pin without an access
# point (DRT-1231) ends the session with status 3 and the pins' nets in
# 3_route_no_access.txt. Such a stop is examined on a copy of the routed
# top first (base_route.tcl), and the router's report after each iteration
# shows the violation that made it route an untouched net again. The wires
# of the nets named in TRIAL_NO_ACCESS are removed before the route, which
# is release 1.1's work-round, so that they are routed anew in their guides.
read_db $trial/2_route_groute.odb
set block [ord::get_db_block]
set names [read_lines $trial/2_route_nets.txt]
set signatures [dict create]
foreach line [read_lines $trial/2_route_signatures.txt] {
  dict set signatures [lindex $line 0] [lindex $line 1]
}
if {![dict size $signatures]} {
  error "no wire signatures in $trial/2_route_signatures.txt"
}
set without_access [lsort -unique $::env(TRIAL_NO_ACCESS)]
foreach name $without_access {
  if {[$block findNet $name] eq "NULL"} {
    error "no net $name for TRIAL_NO_ACCESS"
  }
}
destroy_wires $without_access

set_routing_layers -signal M2-$top_layer -clock $clock_bottom_layer-$top_layer
set start [clock seconds]
file delete $trial/3_route_no_access.txt
if {[catch {tee -variable output [list detailed_route -output_drc $trial/3_route_drc.rpt -drc_report_iter_step 1 -verbose 1]} message]} {
  if {$message ne "DRT-1231"} {
    error "detailed routing stopped ($message)"
  }
  set file [open $trial/3_route_no_access.txt w]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $pin]
    set net [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : "-"}]
    puts $file [list $pin $net]
  }
  close $file
  puts "detailed routing stopped on DRT-1231 after [expr {([clock seconds] - $start) / 60.0}] minutes, see $trial/3_route_no_access.txt"
  exit 3
}
set minutes [expr {([clock seconds] - $start) / 60.0}]

# nets whose wire differs from the start
set listed [dict create]
foreach name [concat $names $without_access] {
  dict set listed $name 1
}
set rerouted 0
set neighbours {}
dict for {name signature} [wire_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
    incr rerouted
    if {![dict exists $listed $name]} {
      lappend neighbours $name
    }
  }
}
set out [open $trial/3_route_neighbours.txt w]
puts -nonewline $out [join [lsort $neighbours] \n]
close $out
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

set drc [open $trial/3_route_drc.rpt]
set violations [llength [lsearch -all [split [read $drc] \n] violation*]]
close $drc
set antennas [check_antennas -report_file $trial/3_route_antennas.rpt]

set report [open $trial/3_route.rpt w]
puts $report "nets changed [llength $names]"
puts $report "nets without access [llength $without_access] $without_access"
puts $report "nets with new wires $rerouted, of which neighbours [llength $neighbours]"
puts $report [format "detailed routing %.1f minutes" $minutes]
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "unrouted nets $unrouted"
close $report

# Extraction drops the router's patches, so the database is written before
# any timing, and written also when the route is not clean, so that its
# timing can still be read.
global_connect
write_db $trial/3_route.odb
