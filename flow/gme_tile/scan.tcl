read_db build/gme_tile/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for the SDFH of the same drive and flavour. The masters'
# pins differ, so each flop is rebuilt under its own name. SDFH has only QN,
# like DFFHQN, so the function is kept and the chains invert at every stage.
set swapped [dict create]
set growth 0.0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive flavour]} continue
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm VDD] connect [$block findNet VDD]
  [$flop findITerm VSS] connect [$block findNet VSS]

  dict incr swapped "[$old_master getName] -> [$new_master getName]"
  set growth [expr {$growth + ([$new_master getWidth] - [$old_master getWidth]) * [$new_master getHeight] / double($micron * $micron)}]
}

set report [open build/gme_tile/4_scan.rpt w]
dict for {swap count} $swapped {
  puts $report [format "%-48s %d" $swap $count]
}
puts $report [format "area growth %.1f um2" $growth]
set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts $report "flops left without scan $left"
close $report

write_db build/gme_tile/4_scan.odb
