source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl
source flow/gme_top/repair_trial/reroute.tcl

# Timing of one routed top on its extracted parasitics, as the repair stage
# extracts and reads them, and the FF data arrival at every register input.
# The base is the routed top with only the repair session's clock tree swaps
# applied (TRIAL_FIGURES_CLOCK 1).
set name $::env(TRIAL_FIGURES_NAME)
read_db $::env(TRIAL_FIGURES_DB)
read_top_libraries {ss ff}
set ::clock_tree_built 1
read_sdc constraints/gme_top/flow.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
file delete $name.rpt

rename_buffer_nets
set changes [read_lines $trial/1_changes.txt]
if {![llength $changes]} {
  error "no change list in $trial/1_changes.txt"
}
if {$::env(TRIAL_FIGURES_CLOCK)} {
  set swaps 0
  foreach line [lsearch -all -inline -index 0 $changes clock] {
    lassign $line kind inst_name master_name
    [$block findInst $inst_name] swapMaster [$db findMaster $master_name]
    incr swaps
  }
  set report [open $name.rpt a]
  puts $report "clock tree swaps applied $swaps"
  close $report
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $name.spef
foreach corner {ss ff} {
  read_spef -corner $corner $name.spef
}
read_sdc constraints/gme_top/flow.sdc
slack_report $name.rpt "extracted"

# Cells that the repair added, resized, moved or removed, and nets whose
# pins the patch changed. The clock tree swaps are in the base as well, so
# they do not count.
set changed_cells [dict create]
foreach line $changes {
  if {[lindex $line 0] in {resize move remove cell}} {
    dict set changed_cells [lindex $line 1] 1
  }
}
set changed_nets [dict create]
foreach net_name [read_lines $trial/2_route_nets.txt] {
  dict set changed_nets $net_name 1
}

# Untouched nets that the route gave new wires: the changed nets'
# neighbours and the nets whose wires were removed after a stop on
# DRT-1231. They count as untouched, and are named for the analysis only.
set rerouted_nets [dict create]
foreach net_name [concat [read_lines $trial/3_route_neighbours.txt] $::env(TRIAL_NO_ACCESS)] {
  dict set rerouted_nets $net_name 1
}

# A path's data arrival, its startpoint, the first changed cell or net on
# it, the arrival at its launching pin and the first rerouted net on it
proc path_record {path} {
  set crosses {}
  set rerouted {}
  set points [get_property $path points]
  foreach point $points {
    set point_pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$point_pin eq "NULL"} continue
    set inst_name [[$point_pin getInst] getName]
    set net [$point_pin getNet]
    if {[dict exists $::changed_cells $inst_name]} {
      set crosses $inst_name
      break
    }
    if {$net eq "NULL"} continue
    if {[dict exists $::changed_nets [$net getName]]} {
      set crosses [$net getName]
      break
    }
    if {$rerouted eq "" && [dict exists $::rerouted_nets [$net getName]]} {
      set rerouted [$net getName]
    }
  }
  list [format %.3f [get_property [lindex $points end] arrival]] [get_full_name [get_property $path startpoint]] \
    $crosses [format %.3f [get_property [lindex $points 0] arrival]] $rerouted
}

# The base takes, for each register input and each transition, its worst
# FF hold path. A routed top is timed on the same paths, from the base's
# startpoint through the same launching pin, since the worst path of an
# input can move to another startpoint or transition on a fraction of a ps
# of slack while its arrival jumps by several ps.
set start [clock seconds]
set out [open $name.arrivals w]
set count 0
set crossing 0
set unconstrained 0
if {$::env(TRIAL_FIGURES_PATHS) eq ""} {
  foreach pin [all_registers -data_pins] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set kind [expr {[$master isBlock] ? [$master getName] : "register"}]
    foreach edge {rise fall} {
      lappend paths [list [get_full_name $pin] $edge $kind]
    }
  }
} else {
  set paths [read_lines $::env(TRIAL_FIGURES_PATHS)]
}
foreach entry $paths {
  lassign $entry pin_name edge kind arrival start_name
  set pin [get_pins $pin_name]
  if {$::env(TRIAL_FIGURES_PATHS) eq ""} {
    set path [lindex [find_timing_paths -${edge}_to $pin -path_delay min -scenes ff] 0]
  } elseif {$arrival eq "-"} {
    set path {}
  } elseif {[llength [get_ports -quiet $start_name]]} {
    set path [lindex [find_timing_paths -from [get_ports $start_name] -${edge}_to $pin -path_delay min -scenes ff] 0]
  } else {
    set start_pin [get_pins $start_name]
    set path [lindex [find_timing_paths -from [get_cells -of_objects $start_pin] -through $start_pin -${edge}_to $pin \
      -path_delay min -scenes ff] 0]
  }
  if {$path eq ""} {
    puts $out [list $pin_name $edge $kind - - - - -]
    incr unconstrained
    continue
  }
  set record [path_record $path]
  puts $out [list $pin_name $edge $kind {*}$record]
  incr count
  if {[lindex $record 2] ne ""} {
    incr crossing
  }
}
close $out

set report [open $name.rpt a]
puts $report "register input transitions timed at FF $count, of which crossing a changed cell or net $crossing, without a hold path $unconstrained"
puts $report "arrivals [expr {[clock seconds] - $start}] s"
close $report
