# Reorders each scan chain by clock leaf once the tree is built. Flops of
# one leaf follow each other, so most shift hops see no skew and need no hold
# buffer. Each chain keeps its flops and its ends, and each leaf's flops stand
# in the chain where their mean position stood in the order of placement.

proc scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set clock_groups {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set input_buffer [[lindex [[[$block findBTerm scan_in\[$k\]] getNet] getITerms] 0] getInst]
  set head [[$input_buffer findITerm Y] getNet]
  set output_buffer ""
  foreach iterm [[[$block findBTerm scan_out\[$k\]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_buffer [$iterm getInst]
    }
  }

  set chain {}
  set net $head
  while {[set load [scan_input $net]] ne ""} {
    lappend chain [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }
  if {$output_buffer eq "" || [[$output_buffer findITerm A] getNet] ne $net} {
    error "scan chain $k does not end at the buffer of scan_out\[$k\]"
  }

  set members [dict create]
  set positions [dict create]
  set index 0
  foreach flop $chain {
    set leaf [[$flop findITerm CLK] getNet]
    dict lappend members $leaf $flop
    dict lappend positions $leaf $index
    incr index
  }
  set groups {}
  dict for {leaf indices} $positions {
    lappend groups [list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]]
  }

  set previous $head
  foreach group [lsort -real -index 1 $groups] {
    foreach flop [dict get $members [lindex $group 0]] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set output [$output_buffer findITerm A]
  $output disconnect
  $output connect $previous
  lappend clock_groups [dict size $members]
}
