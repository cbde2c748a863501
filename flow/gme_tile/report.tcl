source flow/gme_tile/libraries.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
read_db build/gme_tile/$stage.odb
read_libraries [list $corner]

# A routed stage has its own extracted parasitics, read ahead of the
# constraints as sign-off reads them, since the constraints take the mean
# clock arrival from them. Estimates need the clock defined first.
set ::clock_tree_built 1
set spef build/gme_tile/views/gme_tile_$corner.spef
if {$stage eq "6_final"} {
  read_spef $spef
  read_sdc constraints/gme_tile/$mode.sdc
  set parasitics "extracted ($spef)"
} else {
  read_sdc constraints/gme_tile/$mode.sdc
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set report [open build/gme_tile/${stage}_${mode}_$corner.rpt w]
puts $report "$stage, mode $mode at [string toupper $corner], parasitics $parasitics"
puts $report ""
set scene [sta::find_scene $corner]
foreach side {max min} check {setup hold} {
  puts $report [format "%-5s WNS %8.1f ps  TNS %9.1f ps  failing endpoints %d" $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] \
    [sta::endpoint_violation_count $side]]
}

# Clock arrival at each flop, midway between its early and late arrival, as
# sign-off takes it, and the slew at its clock pin.
if {$mode eq "func"} {
  set arrivals [dict create]
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    dict set arrivals $name [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    lappend slews [get_property $pin slew_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  puts $report ""
  puts $report [format "clock insertion   min %6.1f  mean %6.1f  max %6.1f ps over %d flops" $earliest $mean $latest [llength $values]]
  puts $report [format "clock skew        %6.1f ps" [expr {$latest - $earliest}]]
  puts $report [format "clock pin slew    %6.1f ps at most" [tcl::mathfunc::max {*}$slews]]

  # chain_in (token) and chain_out registers, and the pin registers of the south edge
  foreach {label pattern} {"chain_in registers " {^chain/token_} "chain_out registers" {^chain/chain_out_} \
                           "south pin registers" {^(feed|rf|rst)_\w+_q}} {
    set group [dict values [dict filter $arrivals script {name arrival} {regexp $pattern $name}]]
    puts $report [format "%s %3d at %6.1f to %6.1f ps" $label [llength $group] \
      [tcl::mathfunc::min {*}$group] [tcl::mathfunc::max {*}$group]]
  }
  set chain [dict values [dict filter $arrivals key chain/*]]
  puts $report [format "chain registers   %6.1f ps apart" [expr {[tcl::mathfunc::max {*}$chain] - [tcl::mathfunc::min {*}$chain]}]]
}
close $report

report_checks -path_delay min_max -group_path_count 3 -fields {fanout slew cap} -digits 1 > build/gme_tile/${stage}_${mode}_${corner}_paths.rpt
