source flow/gme_top/settings.tcl

read_db build/gme_top/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open build/gme_top/4_scan.rpt w]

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
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm VDD] connect [$block findNet VDD]
  [$flop findITerm VSS] connect [$block findNet VSS]

  dict incr swapped "[$old_master getName] -> [$new_master getName]"
  set growth [expr {$growth + ([$new_master getWidth] - [$old_master getWidth]) * [$new_master getHeight] / double($micron * $micron)}]
}

dict for {swap count} $swapped {
  puts $report [format "%-48s %d" $swap $count]
}
puts $report [format "area growth %.1f um2" $growth]
set plain [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]
puts $report "flops left without scan [llength $plain]"
if {[llength $plain]} {
  error "flops or latches without a scan twin: [lsort -unique $plain]"
}

# cell locations for stitching by place
global_placement -density $place_density

# Tile chains, one length a chain, from the tile's scan report. Top chain
# 2k+h takes chain 2h of tile k and chain 2h+1 of its neighbour (k xor 1),
# and a segment of top flops sized so that every top chain comes out at the
# mean length. A chain that left a tile and entered the same tile again
# would time on the tile's common clock path in flat timing, which the
# tile's Liberty view cannot credit.
set tile_chain_lengths $::env(TILE_CHAIN_LENGTHS)
if {[llength $tile_chain_lengths] != $tile_chains} {
  error "expected $tile_chains tile chain lengths, got '$tile_chain_lengths'"
}
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $tile_master ? [$inst getName] : [continue]}
}]]
set flops [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set tile_total [expr {[llength $tiles] * [tcl::mathop::+ {*}$tile_chain_lengths]}]
set mean [expr {double([llength $flops] + $tile_total) / $scan_chains}]
set pairs_per_tile [expr {$tile_chains / 2}]

# West to east, the top flops are cut into consecutive segments, one a chain.
set flops [lsort -integer -index 0 [lmap flop $flops {
  list [lindex [$flop getLocation] 0] $flop
}]]
set taken 0
set assigned 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set half [expr {$chain % $pairs_per_tile}]
  set tile_part [expr {[lindex $tile_chain_lengths [expr {2 * $half}]] + [lindex $tile_chain_lengths [expr {2 * $half + 1}]]}]
  set assigned [expr {$assigned + $mean - $tile_part}]
  set count [expr {round($assigned) - $taken}]
  if {$chain == $scan_chains - 1} {
    set count [expr {[llength $flops] - $taken}]
  }
  dict set segments $chain [lmap entry [lrange $flops $taken [expr {$taken + $count - 1}]] {lindex $entry 1}]
  incr taken $count
}

# Returns the net on an instance pin, making one if the pin has none.
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} $name _]]
    $iterm connect $net
  }
  return $net
}

# Moves an input pin to another net, dropping a tie cell left without loads.
proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    set loads [lmap other [$old getITerms] {expr {[$other isOutputSignal] ? [continue] : $other}}]
    if {![llength $loads] && ![llength [$old getBTerms]]} {
      foreach other [$old getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$other getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

# Each chain: scan_in, its segment in nearest-neighbour order from the pin,
# then the two tile chains and scan_out. Ending on a tile chain keeps every
# chain off the reset synchronizer's first stage.
puts $report [format "\n%-6s %8s %8s %8s" chain segment tile total]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile_index [expr {$chain / $pairs_per_tile}]
  set tile [$block findInst [lindex $tiles $tile_index]]
  set neighbour [$block findInst [lindex $tiles [expr {$tile_index ^ 1}]]]
  set half [expr {$chain % $pairs_per_tile}]
  set first [expr {2 * $half}]
  set second [expr {2 * $half + 1}]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set left [dict get $segments $chain]
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $left {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    reconnect [$flop findITerm SI] $net
    set net [pin_net [$flop findITerm QN]]
    lassign [$flop getLocation] x y
  }

  reconnect [$tile findITerm "scan_in\[$first\]"] $net
  set net [pin_net [$tile findITerm "scan_out\[$first\]"]]
  reconnect [$neighbour findITerm "scan_in\[$second\]"] $net

  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  foreach driver [$out_net getITerms] {
    if {[$driver isOutputSignal]} {
      set tie [$driver getInst]
      $driver disconnect
      if {![llength [lmap other [$tie getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set tile_out [$neighbour findITerm "scan_out\[$second\]"]
  if {[$tile_out getNet] ne "NULL"} {
    set dangling [$tile_out getNet]
    $tile_out disconnect
    if {![llength [$dangling getITerms]] && ![llength [$dangling getBTerms]]} {
      odb::dbNet_destroy $dangling
    }
  }
  $tile_out connect $out_net

  set segment [llength [dict get $segments $chain]]
  set tile_part [expr {[lindex $tile_chain_lengths $first] + [lindex $tile_chain_lengths $second]}]
  set total [expr {$segment + $tile_part}]
  lappend lengths $total
  puts $report [format "%-6d %8d %8d %8d" $chain $segment $tile_part $total]
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts $report [format "\ntop flops %d, tile chains %s, longest %d, shortest %d, spread %.1f%%" \
  [llength $flops] $tile_chain_lengths $longest $shortest [expr {100 * $spread}]]
if {$spread > $chain_balance} {
  error "chains differ by [format %.1f [expr {100 * $spread}]]%, more than [expr {100 * $chain_balance}]%"
}
if {$longest > $chain_limit} {
  puts $report "longest chain is over $chain_limit flops"
}

# Scan enable tree. Left to repair_design, the port's thousands of loads
# become one string of buffers across the die. Instead, the loads are taken
# in strips from west to east, serpentine in y, and every run of
# leaf_fanout loads gets a leaf buffer at its centre. Runs of branch_fanout
# leaves get a branch buffer the same way, and the port drives the branches.
# Placement moves the tree with its loads, and repair sizes it.
regexp {_28_([A-Z]+)_} [[lindex [$db getLibs] 0] getName] -> primary
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_$primary]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_$primary]

proc build_level {sinks fanout master prefix source} {
  set block [ord::get_db_block]
  set strip [expr {10 * [$block getDbUnitsPerMicron]}]
  set placed {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list [expr {$x / $strip}] $y $x $iterm]
  }
  set ordered {}
  set column -1
  set run {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    if {[lindex $entry 0] != $column} {
      lappend ordered {*}[expr {$column % 2 ? [lreverse $run] : $run}]
      set column [lindex $entry 0]
      set run {}
    }
    lappend run $entry
  }
  lappend ordered {*}[expr {$column % 2 ? [lreverse $run] : $run}]

  set inputs {}
  for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
    set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
    set index [llength $inputs]
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_$index]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 1]
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set enable_loads [lmap iterm [$scan_enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set leaves [build_level $enable_loads $leaf_fanout $leaf_master scan_enable_leaf $scan_enable]
set branches [build_level $leaves $branch_fanout $branch_master scan_enable_branch $scan_enable]
puts $report [format "\nscan enable: %d loads, %d leaf and %d branch buffers" \
  [llength $enable_loads] [llength $leaves] [llength $branches]]
close $report

write_db build/gme_top/4_scan.odb
