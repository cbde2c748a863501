# Stitches the scan flops into chains by location. The flops are cut by x
# into equal quarters, one a chain. Each chain runs north through the west
# half of its quarter and back south through the east half, so that it starts
# and ends at the south edge, next to its scan_in and scan_out pins.

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]

set chain_lengths {}
set count [llength $flops]
for {set k 0} {$k < $scan_chains} {incr k} {
  set quarter [lrange $flops [expr {$k * $count / $scan_chains}] [expr {($k + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $quarter] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $quarter 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $quarter $half end]]]

  set previous [[$block findBTerm scan_in\[$k\]] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties scan_out low, so the tie cell goes and the chain end drives the pin
  set scan_out [$block findBTerm scan_out\[$k\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous

  lappend chain_lengths [llength $order]
}
