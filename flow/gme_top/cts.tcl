source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top/5_place.odb
read_top_libraries {ss tt ff}
read_sdc constraints/gme_top/flow.sdc
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set clock_net [[$block findBTerm core_clk] getNet]
regexp {_28_([A-Z]+)_} [[lindex [$db getLibs] 0] getName] -> primary
proc cell {name} {
  return ${name}_ASAP7_75t_$::primary
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

# Nets made by insert_buffer are signal nets, for which the estimate and the
# global router take the data wires' RC and layers. The trunk's and the tile
# tree's long nets are marked as clock nets before the tree is timed, so that
# they are estimated and routed as the clock. The leaf nets stay signal nets:
# held to the clock's layers, the via stacks down to their pins left M3
# spacing violations that cost detailed routing over an hour of extra
# iterations.
proc estimate_tree {} {
  $::clock_net setSigType CLOCK
  foreach inst [$::block getInsts] {
    if {[regexp {^(clock_trunk|clock_tap|clock_group|tile_clock_)} [$inst getName]]} {
      [[$inst findITerm Y] getNet] setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}

# Halves a list of {item x y} across its wider spread until no part holds
# more than limit items or spreads over more than span um.
proc groups {items limit {span inf}} {
  set spread {}
  foreach axis {1 2} {
    set values [lsort -real [lmap item $items {lindex $item $axis}]]
    lappend spread [expr {[lindex $values end] - [lindex $values 0]}]
  }
  if {[llength $items] <= $limit && [tcl::mathfunc::max {*}$spread] <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {[lindex $spread 0] >= [lindex $spread 1] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [groups [lrange $sorted $half end] $limit $span]]
}

# Puts a buffer at the centre of each group of pins on a net, and returns the
# buffers as {instance x y}.
proc buffer_groups {net items limit master prefix {span inf}} {
  set buffers {}
  foreach group [groups $items $limit $span] {
    set count [llength $group]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]
    set buffer [insert_buffer -buffer_cell $master -net $net -load_pins [lmap item $group {lindex $item 0}] \
      -location [list $x $y] -buffer_name $prefix -net_name $prefix]
    lappend buffers [list $buffer $x $y]
  }
  return $buffers
}

# macro clock pins, kept out of the register tree, and the gate that drives
# each SRAM clock
set tile_clocks {}
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tile_clocks [get_pins [$inst getName]/core_clk]
  } elseif {$master eq $sram_master} {
    lappend sram_clocks [get_pins [$inst getName]/clk]
    set drivers [lmap iterm [[[$inst findITerm clk] getNet] getITerms] {
      expr {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK" ? [$iterm getInst] : [continue]}
    }]
    if {[llength $drivers] != 1} {
      error "[$inst getName]/clk is not driven by a clock gate of its own"
    }
    lappend sram_gates [lindex $drivers 0]
  }
}

# Leaves. The registers of each clock net, the free-running one and the
# output of every clock gate, are cut by location into small groups, each on
# one leaf buffer. A clock gate then sits one leaf above its registers, which
# keeps it early by no more than its own delay and a leaf, since its enable
# is timed against that earlier edge. A gate whose registers lie close
# together drives them itself. The gates are sized up to drive the leaves of
# registers that placement spreads over up to 100 um.
set gates [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] findMTerm GCLK] eq "NULL" || $inst in $sram_gates ? [continue] : $inst}
}]
foreach gate $gates {
  $gate swapMaster [$db findMaster [cell $gate_cell]]
}
set leaf_groups {}
foreach net [concat [list $clock_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
  set flops [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    expr {[$iterm isInputSignal] && [string match SDFH* [[$inst getMaster] getName]] ? \
      [list $iterm {*}[location $inst]] : [continue]}
  }]
  if {$net ne $clock_net && [llength [groups $flops $gate_load $gate_span]] == 1} {
    lappend leaf_groups [list $net 0 $flops]
    continue
  }
  foreach group [groups $flops $leaf_size $leaf_span] {
    lappend leaf_groups [list $net 1 $group]
  }
}

# Clock gates to the middle of their loads. Placement leaves a gate next to
# its enable logic, up to 100 um from the far end of its registers, and the
# wire alone then put 40 ps between its nearest and farthest leaf. Moved to
# the middle of its leaves (or of its registers, where it drives them
# itself), the gate's longest wire is halved. Its enable wire grows by as
# much, which setup repair takes up.
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach entry $leaf_groups {
    lassign $entry group_net buffered group
    if {$group_net ne $net} continue
    if {$buffered} {
      set count [llength $group]
      lappend points [list leaf [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / $count}]]
    } else {
      lappend points {*}$group
    }
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  $gate setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
}

# Scan order by clock leaf. Stitched by location, neighbours in a chain hang
# on different leaves and each such hop needs a hold buffer. Each top chain's
# segment is reordered so that the flops of one leaf follow each other, and
# each leaf's flops stand where their mean position stood. The chain keeps
# its flops, its ends and its tile chains.
proc scan_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        return $iterm
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set leaf_of [dict create]
set index 0
foreach entry $leaf_groups {
  foreach item [lindex $entry 2] {
    dict set leaf_of [[lindex $item 0] getInst] $index
  }
  incr index
}
set chain_leaves {}
set dropped 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  set flops {}
  set old_nets {}
  while 1 {
    set iterm [scan_next $net]
    if {$iterm eq ""} {
      error "scan chain $chain ends before its tile"
    }
    lappend old_nets [$iterm getNet]
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    if {[[[$iterm getInst] getMaster] isBlock]} break
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }
  set tail $iterm
  set members [dict create]
  set positions [dict create]
  set position 0
  foreach flop $flops {
    set leaf [dict get $leaf_of $flop]
    dict lappend members $leaf $flop
    dict lappend positions $leaf $position
    incr position
  }
  set order {}
  dict for {leaf indices} $positions {
    lappend order [list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]]
  }
  set previous $head
  foreach leaf [lsort -real -index 1 $order] {
    foreach flop [dict get $members [lindex $leaf 0]] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  $tail disconnect
  $tail connect $previous
  lappend chain_leaves [dict size $members]

  # buffers that only fed a scan input before
  foreach old $old_nets {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$old getBTerms]]} continue
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
        incr dropped
      }
    }
    odb::dbNet_destroy $old
  }
}

# leaf buffers
set leaves 0
foreach entry $leaf_groups {
  lassign $entry net buffered group
  if {!$buffered} continue
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [sta_pin $iterm] : [continue]}}] 0]
  set sta_net [expr {$net eq $clock_net ? [get_nets core_clk] : [get_nets -of_objects $driver]}]
  set items [lmap item $group {list [sta_pin [lindex $item 0]] {*}[lrange $item 1 2]}]
  incr leaves [llength [buffer_groups $sta_net $items [llength $items] [cell $leaf_cell] clock_leaf]]
}

# Branch points: clock gates and the leaves of the free-running clock.
set branches [lmap gate $gates {
  list [get_pins [$gate getName]/CLK] {*}[location $gate]
}]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match clock_leaf* [$inst getName]]} {
    lappend branches [list [sta_pin $iterm] {*}[location $inst]]
  }
}
set free_leaves [expr {[llength $branches] - [llength $gates]}]

# SRAM clock gates, each moved just outside its SRAM's clock pin. The GCLK
# wire to the pin stays short, so the branch balance below times the SRAM
# clock through the gate and little else.
foreach pin $sram_clocks gate $sram_gates {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  $gate swapMaster [$db findMaster [cell $sram_gate_cell]]
  set width [expr {[[$gate getMaster] getWidth] / $micron}]
  set x [expr {[$inst getOrient] eq "MY" ? [$box xMax] / $micron + $sram_gate_offset : [$box xMin] / $micron - $sram_gate_offset - $width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  $gate setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  lappend branches [list [get_pins [$gate getName]/CLK] $x $y]
}

# Trunk. The branch points lie in a long strip under the tiles, so the
# trunk is a binary tree along x at the middle of the feeder band, from the
# middle of the die out to a row of taps at equal spacing. Every tap is the
# same wire and the same cells away from the root. Each branch point hangs
# on the tap of its strip through a group buffer near it.
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set band_low 0.0
set band_high inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax] / $micron)}]
  } elseif {$master eq $tile_master} {
    set band_high [expr {min($band_high, [[$inst getBBox] yMin] / $micron)}]
  }
}
set trunk_y [expr {($band_low + $band_high) / 2.0}]
set tap_pitch [expr {$die_width / $trunk_taps}]
set level {}
for {set tap 0} {$tap < $trunk_taps} {incr tap} {
  set x [expr {($tap + 0.5) * $tap_pitch}]
  set members [lmap branch $branches {
    expr {int([lindex $branch 1] / $tap_pitch) == $tap || ($tap == $trunk_taps - 1 && [lindex $branch 1] >= $die_width) ? $branch : [continue]}
  }]
  if {![llength $members]} {
    lappend level {}
    continue
  }
  set groups [buffer_groups [get_nets core_clk] $members $trunk_fanout [cell $trunk_group_cell] clock_group $trunk_group_span]
  set buffer [insert_buffer -buffer_cell [cell $trunk_tap_cell] -net core_clk \
    -load_pins [lmap group $groups {get_pins [get_full_name [lindex $group 0]]/A}] \
    -location [list $x $trunk_y] -buffer_name clock_tap -net_name clock_tap]
  lappend level [get_pins [get_full_name $buffer]/A]
}
set span $tap_pitch
while {[llength $level] > 1} {
  set next {}
  set index 0
  foreach {west east} $level {
    set loads [concat $west $east]
    if {[llength $loads]} {
      set x [expr {($index + 0.5) * 2 * $span}]
      set buffer [insert_buffer -buffer_cell [cell $trunk_cell] -net core_clk -load_pins $loads \
        -location [list $x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]
      lappend next [get_pins [get_full_name $buffer]/A]
    } else {
      lappend next {}
    }
    incr index
  }
  set level $next
  set span [expr {2 * $span}]
}
set register_root [lindex $level 0]
set register_top [[sta::sta_to_db_pin $register_root] getInst]

# Tile tree. The tile clock pins sit in a row at one pitch, so the tree pairs
# neighbours level by level and puts each buffer at the middle of its pair,
# just below the tiles. Every pin then sees the same wires and cells. Each
# pin has a buffer of its own just below it: when the lowest pair buffers
# drove the pins over half a tile pitch each, the two wires of one pair
# routed differently, and the pins came 10 ps apart inside a pair and up to
# 14.9 ps apart in all, with slews of 65 to 98 ps at SS (run U4, routed).
set level {}
foreach pin $tile_clocks {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {[$box yMin] / $micron - $tile_tree_drop}]
  set buffer [insert_buffer -buffer_cell [cell $tile_clock_cell] -load_pins $pin -location [list $x $y] \
    -buffer_name tile_clock_pin -net_name tile_clock_pin]
  lappend level [list [get_pins [get_full_name $buffer]/A] $x $y]
}
set level [lsort -real -index 1 $level]
set depth 0
while {[llength $level] > 1} {
  set next {}
  foreach {west east} $level {
    set x [expr {([lindex $west 1] + [lindex $east 1]) / 2.0}]
    set y [expr {min([lindex $west 2], [lindex $east 2])}]
    set buffer [insert_buffer -buffer_cell [cell $tile_clock_cell] -net core_clk \
      -load_pins [list [lindex $west 0] [lindex $east 0]] -location [list $x $y] \
      -buffer_name tile_clock_$depth -net_name tile_clock_$depth]
    lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
  }
  set level $next
  incr depth
}
set tile_root [lindex $level 0 0]
set tile_top [[sta::sta_to_db_pin $tile_root] getInst]

global_connect
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_tree

# Arrivals of clock pins, midway between early and late, in ps for each corner.
proc arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times core_clk]} {
      error "no clock reaches [get_full_name $pin]"
    }
    dict for {corner seconds} [dict get $times core_clk] {
      dict lappend found $corner [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of registers and macros below a pin, through the tree's buffers.
proc sinks {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] && [$master findMTerm GCLK] eq "NULL"} {
    return [list $pin]
  }
  set found {}
  set queue [list [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      } else {
        lappend found [sta_pin $iterm]
      }
    }
  }
  return $found
}

# Puts delay cells in front of a clock pin for about amount ps, coarse cells
# first and a buffer next to the pin, and returns the new input pin.
proc delay {pin amount location} {
  set cells {}
  set fine [expr {int(fmod($amount, $::coarse_step) / $::delay_step + 0.5)}]
  set coarse [expr {int($amount / $::coarse_step)}]
  if {$coarse > 0 && $fine == 0} {
    incr coarse -1
    set fine [expr {int($::coarse_step / $::delay_step + 0.5)}]
  }
  lappend cells {*}[lrepeat $fine [cell $::delay_cell]] {*}[lrepeat $coarse [cell $::coarse_delay_cell]]
  foreach master $cells {
    set buffer [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
      -buffer_name clock_delay -net_name clock_delay]
    set pin [get_pins [get_full_name $buffer]/A]
    incr ::delay_cells
  }
  return $pin
}

# Branch balance. Every branch point gets delay in front of it until the
# mean arrival of its registers meets that of the latest branch at the slow
# corner. The local trees differ by a level, and the trunk by its wires.
set delay_cells 0
set branch_sinks {}
foreach branch $branches {
  lappend branch_sinks [list [lindex $branch 0] [sinks [lindex $branch 0]] [lrange $branch 1 2]]
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set means {}
  foreach branch $branch_sinks {
    lappend means [mean [dict get [arrivals [lindex $branch 1]] ss]]
  }
  set target [tcl::mathfunc::max {*}$means]
  set next {}
  set changed 0
  foreach branch $branch_sinks mean $means {
    lassign $branch pin pins location
    if {$target - $mean > $delay_step / 2} {
      set pin [delay $pin [expr {$target - $mean}] $location]
      set changed 1
    }
    lappend next [list $pin $pins $location]
  }
  set branch_sinks $next
  if {!$changed} break
  detailed_placement
  estimate_tree
}
set balance_cells $delay_cells

# The top flops must lie inside the tiles' flop range, which the targets take
# as each tile's pin arrival plus the tile's own range, timed from an
# undriven pin at the transition that the pin buffers give it. Both ranges
# run from the earliest early arrival to the latest late one without
# derates, as the targets time them, and the middle of the top flops' range
# is brought to the middle of the tiles' at the slow corner. While the two
# middles are a delay step or more apart, the earlier tree gets delay cells
# at its root. A cell adds about 25 ps, so the rest is closed by a weaker top
# buffer in that tree, the one that drives its longest wires.
set tile_range [dict create ss $::env(TILE_CLOCK_SS) ff $::env(TILE_CLOCK_FF)]
dict for {corner figures} $tile_range {
  if {[llength $figures] != 3} {
    error "no flop arrival range of the tile at $corner (early min, mean, late max): '$figures'"
  }
}
set flop_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] ref_name] in [list $tile_master $sram_master] ? [continue] : $pin}
}]
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $side $kind 1.0
  }
}

# earliest early and latest late arrival of pins at a corner, in ps
proc span {pins corner} {
  sta::worst_slack_cmd max
  set early inf
  set late -inf
  foreach pin $pins {
    set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
    foreach side {min max} {
      set found [::clock_arrival::edges $vertex rise $side]
      if {![dict exists $found [list core_clk $corner rise]]} {
        error "no clock reaches [get_full_name $pin] at $corner"
      }
      set time [sta::time_sta_ui [dict get $found [list core_clk $corner rise]]]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
    }
  }
  list $early $late
}

# top flops and tile flops, each as {early late}
proc ranges {corner} {
  lassign [dict get $::tile_range $corner] tile_early tile_mean tile_late
  lassign [span $::tile_clocks $corner] pin_early pin_late
  list [span $::flop_pins $corner] [list [expr {$pin_early + $tile_early}] [expr {$pin_late + $tile_late}]]
}

proc offset {} {
  lassign [ranges ss] top tiles
  expr {([tcl::mathop::+ {*}$top] - [tcl::mathop::+ {*}$tiles]) / 2.0}
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  set offset [offset]
  if {abs($offset) < $delay_step} break
  set pin [expr {$offset > 0 ? $tile_root : $register_root}]
  set pin [delay $pin [expr {abs($offset)}] [location [[sta::sta_to_db_pin $pin] getInst]]]
  if {$offset > 0} {
    set tile_root $pin
  } else {
    set register_root $pin
  }
  detailed_placement
  estimate_tree
}

# The top buffer of the earlier tree, and then that of the other tree, takes
# the size and flavour that bring the two middles closest: the sizes of
# trim_cells and the stronger align_cells, each in the primary flavour and in
# R. In closing attempt Z4 the delay cells left the top flops' middle 7.1 ps
# late; the tile tree's top buffer went from BUFx12f to BUFx10 and left it
# 5.6 ps early, above the tolerance, where a BUFx12f in place of the register
# tree's BUFx16f moves it back by another 1.8 ps.
set align_cells {BUFx16f BUFx12f BUFx12}
proc trim_top {inst} {
  regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size
  set best [list [expr {abs([offset])}] [$inst getMaster]]
  foreach candidate [lsort -unique [concat [list $size] $::align_cells $::trim_cells]] {
    foreach flavour [lsort -unique [list $::primary R]] {
      set master [$::db findMaster ${candidate}_ASAP7_75t_$flavour]
      if {$master eq "NULL" || $master eq [$inst getMaster]} continue
      $inst swapMaster $master
      estimate_tree
      set trimmed [expr {abs([offset])}]
      if {$trimmed < [lindex $best 0]} {
        set best [list $trimmed $master]
      }
    }
  }
  $inst swapMaster [lindex $best 1]
  estimate_tree
}
trim_top [expr {$offset > 0 ? $tile_top : $register_top}]
trim_top [expr {$offset > 0 ? $register_top : $tile_top}]
detailed_placement
estimate_tree
set offset [offset]
if {abs($offset) > $alignment_tolerance} {
  error [format "the top flops' range stays %.1f ps off the middle of the tiles'" $offset]
}

# insertion and skew at each corner
set report [open build/gme_top/6_1_cts.rpt w]
foreach corner {ss ff} {
  puts $report [format "tile flops from an undriven pin %s %.1f to %.1f ps, mean %.1f ps" $corner \
    {*}[lmap index {0 2 1} {lindex [dict get $tile_range $corner] $index}]]
}
puts $report [format "leaf buffers                   %d" $leaves]
puts $report [format "scan chains in clock leaves    %s" [join $chain_leaves {, }]]
puts $report [format "branch points                  %d (%d clock gates, %d free-running leaves, %d SRAM gates)" \
  [llength $branches] [llength $gates] $free_leaves [llength $sram_clocks]]
puts $report [format "delay cells                    %d to balance branches, %d to align" $balance_cells [expr {$delay_cells - $balance_cells}]]
puts $report [format "top buffers                    %s register tree, %s tile tree" [[$register_top getMaster] getName] [[$tile_top getMaster] getName]]
set flop_times [arrivals $flop_pins]
set tile_times [arrivals $tile_clocks]
set sram_times [arrivals $sram_clocks]
puts $report [format "\n%-6s %-24s %-24s %-16s %s" corner "top flops min mean max" "tile pins min mean max" "SRAM clocks" "flops less tile pins"]
foreach corner {ss tt ff} {
  set flops [dict get $flop_times $corner]
  set tiles [dict get $tile_times $corner]
  set srams [dict get $sram_times $corner]
  puts $report [format "%-6s %7.1f %7.1f %7.1f  %7.1f %7.1f %7.1f  %7.1f %7.1f  %7.1f" $corner \
    [tcl::mathfunc::min {*}$flops] [mean $flops] [tcl::mathfunc::max {*}$flops] \
    [tcl::mathfunc::min {*}$tiles] [mean $tiles] [tcl::mathfunc::max {*}$tiles] \
    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
    [expr {[mean $flops] - [mean $tiles]}]]
}

# The ranges as the targets take them. A top flop range within the tiles'
# leaves the top skew at the tiles' floor of tile skew plus pin spread.
puts $report [format "\n%-6s %-17s %-17s %-13s %-13s %s" corner "top flops" "tile flops" "tile pins" "inside by" "top skew"]
foreach corner {ss ff} {
  lassign [ranges $corner] top tiles
  lassign [span $tile_clocks $corner] pin_early pin_late
  puts $report [format "%-6s %7.1f %7.1f  %7.1f %7.1f  %5.1f %5.1f  %5.1f %5.1f    %5.1f (floor %.1f)" $corner {*}$top {*}$tiles \
    $pin_early $pin_late [expr {[lindex $top 0] - [lindex $tiles 0]}] [expr {[lindex $tiles 1] - [lindex $top 1]}] \
    [expr {max([lindex $top 1], [lindex $tiles 1]) - min([lindex $top 0], [lindex $tiles 0])}] \
    [expr {[lindex $tiles 1] - [lindex $tiles 0]}]]
}
close $report

# Port budgets now count from the registers' mean arrival, so the SDC is read
# again before timing repair.
read_sdc constraints/gme_top/flow.sdc
estimate_tree

# Long nets are buffered before setup repair. The worst path at placement
# crossed 92 um from the west skid buffer to the sample input on one
# AOI21x1, and setup repair alone left it at -28 ps once the tree's skew
# came in.
repair_design -max_wire_length $max_wire_length
estimate_tree

# Setup at the slow corner and hold at all three, in two rounds. The first
# setup repair stops about 10 ps short on the configuration counters, and a
# second one from the repaired netlist closes them.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose
global_connect
estimate_tree

set report [open build/gme_top/6_1_cts.rpt a]
puts $report ""
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $report [format "%-3s %-5s wns %7.1f ps  tns %10.1f ps" $corner [dict get {max setup min hold} $side] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[regexp {^(BUF|HB|INV)} $master]} {
    incr buffers
  }
}
puts $report "cells $cells ($buffers buffers and inverters)"
close $report
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > build/gme_top/6_1_cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 >> build/gme_top/6_1_cts_paths.rpt

write_db build/gme_top/6_1_cts.odb
