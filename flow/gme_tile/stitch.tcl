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

  # The RTL ties scan_out low, through a port buffer after placement. The
  # pin is taken off that net, and the cells that then drive nothing, back
  # to the tie cell, go with their nets, so that no net keeps the port's
  # name with a second driver.
  set scan_out [$block findBTerm scan_out\[$k\]]
  set dead [list [$scan_out getNet]]
  $scan_out disconnect
  while {[llength $dead]} {
    set dead [lassign $dead net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal]} continue
      if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
        error "scan_out\[$k\] is driven by [$inst getName], neither a tie nor a buffer"
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set upstream [$input getNet]
          $input disconnect
          lappend dead $upstream
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  $scan_out connect $previous

  lappend chain_lengths [llength $order]
}
