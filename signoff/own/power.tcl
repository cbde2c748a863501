proc input_file {name} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "$name: no readable file ([expr {[info exists ::env($name)] ? $::env($name) : "unset"}])"
  }
  return $::env($name)
}

set out $::env(POWER_OUT)
set clock_port $::env(POWER_CLOCK_PORT)
set period_ns $::env(POWER_PERIOD_NS)
set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib.gz \
               $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_*.lib]
foreach lib [concat $libs $::env(POWER_LIBS)] {
  read_liberty $lib
}
if {[info exists ::env(POWER_NETLIST)]} {
  read_verilog [input_file POWER_NETLIST]
  link_design $::env(POWER_TOP)
  puts "netlist: $::env(POWER_NETLIST), no parasitics"
} else {
  read_db [input_file POWER_DB]

  if {$::env(POWER_SPEF) ne ""} {
    read_spef [input_file POWER_SPEF]
    puts "parasitics: $::env(POWER_SPEF)"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    puts "parasitics: extracted here with the platform's rules"
  }
}

# The SDC gives the ports' drivers and loads. Its clock goes again, since a
# pin of a defined clock takes the clock's activity whatever is annotated,
# which would show every gated clock as free running.
source [input_file POWER_SDC]
foreach clock [all_clocks] {
  delete_clock $clock
}

# leaf pins that carry power
set pins {}
set instances {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  lappend instances $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend pins [get_full_name $pin]
  }
}
puts "[llength $instances] instances, [llength $pins] pins"

# The clock network from the clock port through buffers and inverters, to
# clock gates, flops and macros. Pins before the first clock gate follow the
# bench's clock at every edge, since the simulator's trace misses the
# clock's own net.
proc cell_kind {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF)} $cell]} { return flop }
  if {[regexp {^ICG} $cell]} { return gate }
  if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} { return buffer }
  if {[regexp {^(fakeram|gme_tile)} $cell]} { return macro }
  return logic
}

set clock_buffers [dict create]
set ungated [dict create]
set frontier {}
foreach pin [get_pins -of_objects [get_nets $clock_port]] {
  lappend frontier [list $pin 1]
}
set seen [dict create]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] pin free
  set frontier [lrange $frontier 1 end]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[get_property $pin direction] ne "input"} continue
  if {$free} { dict set ungated $name $pin }
  set inst [$pin instance]
  set kind [cell_kind $inst]
  set next_free $free
  if {$kind eq "gate" && [get_property $pin lib_pin_name] eq "CLK"} {
    set next_free 0
  } elseif {$kind ne "buffer"} {
    continue
  } else {
    dict set clock_buffers [get_full_name $inst] 1
  }
  foreach output [get_pins -of_objects $inst -filter "direction==output"] {
    if {$next_free} { dict set ungated [get_full_name $output] $output }
    set net [$output net]
    if {$net eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend frontier [list $load $next_free]
    }
  }
}
puts "clock network: [dict size $clock_buffers] buffers and inverters, [dict size $ungated] pins ahead of the clock gates"

# activity of one copy
# The clock tree's names are stored with escaped brackets, which the exact
# lookup misses, so those pins are found through their instance.
proc activity {name density duty} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set split [string last / $name]
    set instance [string range $name 0 [expr {$split - 1}]]
    if {![info exists ::instance_pins($instance)]} {
      set ::instance_pins($instance) {}
      set cells [get_cells -quiet $instance]
      foreach cell [expr {[llength $cells] == 1 ? $cells : {}}] {
        foreach found [get_pins -of_objects $cell] {
          dict set ::instance_pins($instance) [get_property $found lib_pin_name] $found
        }
      }
    }
    set port [string range $name [expr {$split + 1}] end]
    if {![dict exists $::instance_pins($instance) $port]} {
      incr ::unknown
      return
    }
    set pin [dict get $::instance_pins($instance) $port]
    set name [get_full_name $pin]
  }
  sta::set_power_pin_activity $pin $density $duty
  set ::annotated($name) 1
}

set copies {}
foreach entry $::env(POWER_ACTIVITY) {
  lassign [split $entry =] copy file
  lappend copies $copy
  array unset ::annotated
  set ::unknown 0
  if {[catch {source [input_file POWER_ACTIVITY_FILE_$copy]} message]} {
    error "activity of $copy: $message"
  }
  set from_trace 0
  foreach name $pins {
    if {[info exists ::annotated($name)]} { incr from_trace }
  }

  # ungated clock pins: two transitions a period
  set clock_density [expr {2.0 / ($period_ns * 1e-9)}]
  dict for {name pin} $ungated {
    sta::set_power_pin_activity $pin $clock_density 0.5
    set ::annotated($name) 1
  }
  set counted 0
  set left [open $out/$copy.unannotated w]
  foreach name $pins {
    if {[info exists ::annotated($name)]} {
      incr counted
    } else {
      puts $left $name
    }
  }
  close $left
  set share [expr {100.0 * $counted / [llength $pins]}]
  puts [format "annotated %s: %d of %d pins (%.2f %%), %d from the trace, %d ungated clock pins from the bench's %s ns clock instead, %d trace entries that are no pin (cell internals)" \
    $copy $counted [llength $pins] $share $from_trace [dict size $ungated] $period_ns $::unknown]

  # full power of every instance
  set table [open $out/$copy.instances.tsv w]
  puts $table "instance\tcell\tkind\tclock\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
  set flops {}
  foreach inst $instances {
    set kind [cell_kind $inst]
    set name [get_full_name $inst]
    set power($name) [sta::instance_power $inst [sta::cmd_scene]]
    if {$kind eq "flop"} { lappend flops $inst }
  }

  # The flops' clock pin power: a second report with the flops' D, SI and QN
  # at no activity, so that only the clock pin's internal power is left.
  foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {D SI QN Q SE}} {
        sta::set_power_pin_activity $pin 0.0 0.0
      }
    }
  }
  foreach inst $flops {
    set clock_part([get_full_name $inst]) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  }
  foreach inst $instances {
    set name [get_full_name $inst]
    set kind [cell_kind $inst]
    set on_clock [expr {[dict exists $clock_buffers $name] ? 1 : 0}]
    lassign $power($name) internal switching leakage
    set clock_internal [expr {$kind eq "flop" ? $clock_part($name) : 0.0}]
    puts $table [join [list $name [get_property $inst ref_name] $kind $on_clock $internal $switching $leakage $clock_internal] \t]
  }
  close $table

  # enable rate of each clock gate
  set table [open $out/$copy.gates.tsv w]
  puts $table "instance\tclock_density\tgated_density"
  foreach inst $instances {
    if {[cell_kind $inst] ne "gate"} continue
    set name [get_full_name $inst]
    set clock [lindex [get_property [get_pins $name/CLK] activity] 0]
    set gated [lindex [get_property [get_pins $name/GCLK] activity] 0]
    puts $table "$name\t$clock\t$gated"
  }
  close $table

  set summary [open $out/$copy.summary w]
  puts $summary "duration_ns $::power_duration_ns"
  puts $summary "pins [llength $pins]"
  puts $summary "annotated $counted"
  puts $summary "annotated_from_trace $from_trace"
  puts $summary "clock_pins [dict size $ungated]"
  puts $summary "share $share"
  close $summary
  array unset power
  array unset clock_part
}
puts "POWER SESSION DONE"
