source flow/gme_tile/libraries.tcl

set corner $::env(VIEW_CORNER)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/gme_tile/views"}]

# The hand-off views come from the final tile and its extracted parasitics.
# Early views come from the tile after its clock tree, on which the top is
# placed, or from the placed tile for CI's early run of the top, each with
# estimated wires.
set early [info exists ::env(VIEW_DB)]
set clocked [expr {!$early || [info exists ::env(VIEW_CLOCK_TREE)]}]
read_db [expr {$early ? $::env(VIEW_DB) : "build/gme_tile/6_final.odb"}]
read_libraries [list $corner]
if {$early} {
  estimate_parasitics -placement
} else {
  read_spef $views/gme_tile_$corner.spef
}

# write_timing_model would count the port drivers into every arc, so the
# model is timed from a copy of the constraints without them. The copy keeps
# scan_en and test_mode free, so that the model has their arcs for both modes.
# The input delays are left out too, because the checks are measured below
# from inputs launched at the clock edge itself, and an input delay with a
# reference pin cannot be replaced in the same session.
set constraints [open constraints/gme_tile/flow.sdc]
set text [read $constraints]
close $constraints
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_input_delay .*$} $text {} text
set clock_transition $::env(VIEW_CLOCK_TRANSITION)
set data_transition $::env(VIEW_TRANSITION)
set suffix _c${clock_transition}_t$data_transition
set undriven $views/flow_undriven_$corner$suffix.sdc
set copy [open $undriven w]
puts $copy $text
close $copy
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $undriven

# Each scalar view is taken at one transition on core_clk and one on every
# other input. The merge turns them into tables over the clock pin's
# transition, which the top's tree sets, and the constrained pin's.
set_input_transition $clock_transition [get_ports core_clk]
set_input_transition $data_transition [all_inputs -no_clocks]

set scalar $views/gme_tile_$corner$suffix.lib
set plain_view $views/gme_tile_$corner${suffix}_plain.lib
write_timing_model -library_name gme_tile_$corner -cell_name gme_tile $plain_view

# An unconnected input still reads a finite slack, but the model has no arc.
proc has_load {pin} {
  set term [$pin term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    return 0
  }
  set pins [[$term net] pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set other [$pins next]
    set found [expr {[$other is_leaf] && [$other is_load]}]
  }
  $pins finish
  return $found
}

# setup and hold check of every input, in ps, from its required times
proc measure_checks {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set period [get_property [get_clocks core_clk] period]
  set checks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set pin [[sta::top_instance] find_pin $name]
    if {![has_load $pin]} continue
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {abs($slack) < 1e6} {
        dict set checks $name setup_rising $edge [expr {$period - [get_property $pin arrival_max_$edge] - $slack}]
      }
      set slack [get_property $pin slack_min_$edge]
      if {abs($slack) < 1e6} {
        dict set checks $name hold_rising $edge [expr {[get_property $pin arrival_min_$edge] - $slack}]
      }
    }
  }
  return $checks
}

# write_timing_model times the checks without the derates, so the tile's
# OCV on its own clock tree and input paths would be lost at the top, where
# no derate reaches a check. Each check is measured again here with every
# input launched at the clock edge and no uncertainty, once with the derates
# and once without. The second must give the model's own value, which ties
# each measured check to its arc before the first replaces it.
set_input_delay 0 -clock core_clk [all_inputs -no_clocks]
set_clock_uncertainty 0 [get_clocks core_clk]
set derated [measure_checks]
unset_timing_derate
set plain [measure_checks]
set expected 0
dict for {name types} $plain {
  dict for {type edges} $types {
    incr expected [dict size $edges]
  }
}

# The model's clock-to-output arcs come from the late paths, and the top
# times hold with them too, which ASAP7's smaller early pin capacitances
# make about 4% kind. The fast view, which times hold, takes the early
# arrival at the constraint's load instead, and the others the late one,
# each without derates. Every table moves by the difference at that load.
if {![regexp -line {^set_load (\S+) \[all_outputs\]} $text -> output_load]} {
  error "$undriven: no set_load on all outputs"
}
set side [expr {$corner eq "ff" ? "min" : "max"}]
set arrivals [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [[sta::top_instance] find_pin $name]
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    if {abs($arrival) < 1e6} {
      dict set arrivals $name $edge $arrival
    }
  }
}

# value of a table row at one load
proc at_load {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set upper 1
  while {$upper < $last && [lindex $loads $upper] < $load} {
    incr upper
  }
  set x0 [lindex $loads [expr {$upper - 1}]]
  set x1 [lindex $loads $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set file [open $plain_view]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set edge ""
set group ""
set replaced 0
set moved 0
set largest 0.0
set written {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> type
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  regexp {^\s*(\w+)\(\w+\) \{} $line -> group
  regexp {^\s*index_1\("([^"]+)"\);} $line -> loads
  if {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head value tail]} {
    if {![dict exists $plain $pin $type $edge]} {
      error "$plain_view: no path measured for the $type $edge check of $pin"
    }
    set measured [dict get $plain $pin $type $edge]
    if {abs($measured - $value) > 0.01} {
      error "$plain_view: $type $edge check of $pin is $value ps in the model and $measured ps measured without derates"
    }
    set line $head[format %.5f [dict get $derated $pin $type $edge]]$tail
    dict unset plain $pin $type $edge
    incr replaced
  }
  if {$type eq "rising_edge" && $group in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head row tail]} {
    set output_edge [string range $group 5 end]
    if {![dict exists $arrivals $pin $output_edge]} {
      error "$plain_view: no path from core_clk measured to $pin for its $group arc"
    }
    set values [split [string map {" " ""} $row] ,]
    set offset [expr {[dict get $arrivals $pin $output_edge] - [at_load [split [string map {" " ""} $loads] ,] $values $output_load]}]
    set line $head[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]$tail
    set largest [expr {max($largest, abs($offset))}]
    incr moved
  }
  lappend written $line
}
if {$replaced != $expected} {
  set missing {}
  dict for {name types} $plain {
    dict for {type edges} $types {
      foreach edge [dict keys $edges] {
        lappend missing "$name $type $edge"
      }
    }
  }
  error "$plain_view: [llength $missing] checks measured and not in the model: [lrange $missing 0 9]"
}
set timed [llength [concat {*}[dict values $arrivals]]]
if {$moved != $timed / 2} {
  error "$plain_view: $moved clock-to-output tables found and [expr {$timed / 2}] output edges timed"
}

# supply pins of the database
set supplies [dict create primary_power {} primary_ground {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER {dict lappend supplies primary_power [$bterm getName]}
    GROUND {dict lappend supplies primary_ground [$bterm getName]}
  }
}
if {[llength [dict get $supplies primary_power]] != 1 || [llength [dict get $supplies primary_ground]] != 1} {
  error "the tile must have one power and one ground pin, and has: $supplies"
}
set power [dict get $supplies primary_power]
set ground [dict get $supplies primary_ground]

# write_timing_model lists the supplies as plain inputs, so they become
# pg_pin groups here, with a voltage each and every signal pin related to
# them. The writer also leaves the cell's area without its semicolon.
set voltage ""
set converted {}
set related 0
set pg_written {}
for {set index 0} {$index < [llength $written]} {incr index} {
  set line [lindex $written $index]
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);$} $line -> voltage]} {
    lappend pg_written $line "  voltage_map($power, $voltage);" "  voltage_map($ground, 0);"
    continue
  }
  if {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> area]} {
    lappend pg_written $area\;
    continue
  }
  if {![regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin]} {
    lappend pg_written $line
    continue
  }
  if {$pin ni [list $power $ground]} {
    lappend pg_written $line "$indent  related_power_pin : \"$power\";" "$indent  related_ground_pin : \"$ground\";"
    incr related
    continue
  }
  set body [lmap text [lrange $written [expr {$index + 1}] [expr {$index + 3}]] {string trim $text}]
  if {$body ne [list "direction : input;" "capacitance : 0.0000;" "\}"]} {
    error "$plain_view: supply pin $pin is not a plain input: $body"
  }
  set type [expr {$pin eq $power ? "primary_power" : "primary_ground"}]
  lappend pg_written "${indent}pg_pin(\"$pin\") \{" "$indent  pg_type : $type;" "$indent  voltage_name : \"$pin\";" "$indent\}"
  lappend converted $pin
  incr index 3
}
if {$voltage eq "" || [lsort $converted] ne [lsort [list $power $ground]]} {
  error "$plain_view: supply pins converted: $converted, nominal voltage: $voltage"
}

set file [open $scalar w]
puts -nonewline $file [join $pg_written \n]
close $file
puts [format "%s: %d checks with derates, %d clock-to-output tables at the %s arrival, moved by at most %.2f ps" \
  $scalar $replaced $moved [expr {$side eq "min" ? "early" : "late"}] $largest]
puts "$scalar: $power and $ground as pg_pin at $voltage V, $related signal pins related to them"
