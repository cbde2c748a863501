# Liberty model of hierarchy_block at one corner, written as the tile's views
# are: no driving cell, propagated clock, one corner a session. With an offset,
# the setup and hold checks of one pin are moved by that many ps.
set corner $::env(CASE_CORNER)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach group {INVBUF SEQ SIMPLE} {
  foreach file [glob $kit/asap7sc7p5t_${group}_RVT_[string toupper $corner]_nldm_*] {
    read_liberty $file
  }
}
set case [file dirname [info script]]
read_verilog $case/hierarchy_block.v
link_design hierarchy_block
read_spef $case/hierarchy_block.spef
set ::clock_tree_built 1
read_sdc $case/hierarchy_block.sdc
set_propagated_clock [all_clocks]

set model $::env(CASE_LIB)
write_timing_model -library_name hierarchy_block_$corner -cell_name hierarchy_block $model
if {$::env(CASE_OFFSET) == 0} {
  exit
}

# offset of one pin's checks
set file [open $model]
set lines [split [read $file] \n]
close $file
set pin ""
set type ""
set moved 0
set edited {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  if {$pin eq $::env(CASE_PIN) && $type in {setup_rising hold_rising} && [string match *values(* $line]} {
    set numbers [regexp -all -inline {[-0-9.]+} [lindex [split $line \"] 1]]
    set shifted [lmap number $numbers {format %.5f [expr {$number + $::env(CASE_OFFSET)}]}]
    set line [string map [list [lindex [split $line \"] 1] [join $shifted ,]] $line]
    incr moved
  }
  lappend edited $line
}
if {$moved != 4} {
  error "$moved check tables of $::env(CASE_PIN) moved, 4 expected"
}
set file [open $model w]
puts -nonewline $file [join $edited \n]
close $file
