# Holds the placed tile and the flow's settings to the floorplan and scan
# targets of the specification. Placed utilization may sit up to 4 points
# under the 58% target, since the clock tree and hold repair come later, and
# 1 point over it.

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/gme_tile/5_place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/gme_tile/settings.tcl"}]
source $settings
read_db $database

set failures 0
proc judge {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

set block [ord::get_db_block]
set tech [$block getTech]
set micron [$block getDbUnitsPerMicron]

# settings
judge settings_utilization [expr {$utilization == 0.58}] "utilization $utilization"
judge settings_aspect [expr {$aspect == 2.0}] "aspect $aspect"
judge settings_layers [expr {$chain_layer eq "M4" && $south_layer eq "M5"}] "chain pins $chain_layer, south pins $south_layer"
judge settings_top_layer [expr {[[$tech findLayer $top_layer] getRoutingLevel] <= 6}] "top layer $top_layer"
judge settings_chains [expr {$scan_chains == 4 && $chain_balance <= 0.10}] "$scan_chains chains within [expr {100 * $chain_balance}]%"

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dy] / double([$die dx])}]
judge aspect [expr {abs($ratio - 2.0) <= 0.01}] [format "%.2f x %.2f um, height/width %.3f" \
  [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}] $ratio]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set placed [expr {$area / ([$core dx] * double([$core dy]))}]
judge utilization [expr {$placed >= 0.54 && $placed <= 0.59}] [format "%.1f%% of the core" [expr {100 * $placed}]]

# pin sides and layers
set pins [dict create]
set pin_faults {}
set clock_x 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $layer $y]
  if {[string match chain_in_* $name]} {
    set side [expr {[$box xMin] == [$die xMin] ? "west" : "?"}]
    set wanted [list west M4]
  } elseif {[string match chain_out_* $name]} {
    set side [expr {[$box xMax] == [$die xMax] ? "east" : "?"}]
    set wanted [list east M4]
  } else {
    set side [expr {[$box yMin] == [$die yMin] ? "south" : "?"}]
    set wanted [list south M5]
  }
  if {[list $side $layer] ne $wanted} { lappend pin_faults "$name on $side $layer" }
  if {$name eq "core_clk"} { set clock_x $x }
}
judge pin_sides [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [lrange $pin_faults 0 4] : "[dict size $pins] pins"}]
set offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / $micron}]
judge clock_pin [expr {$offset <= 0.5}] [format "core_clk %.2f um from the middle of the south edge" $offset]

set unmatched {}
set tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M4]] getGridY]]
dict for {name place} $pins {
  if {![regsub {^chain_in_} $name chain_out_ partner]} continue
  lassign $place layer y
  if {![dict exists $pins $partner] || [dict get $pins $partner] ne $place || [lsearch -sorted -integer $tracks $y] < 0} {
    lappend unmatched $name
  }
}
judge chain_tracks [expr {[llength $unmatched] == 0}] [expr {[llength $unmatched] ? [lrange $unmatched 0 4] : "every chain_out bit on its chain_in track"}]

# routing layers
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$net getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > 6} { lappend high [$net getName] }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$bterm getName] }
    }
  }
}
judge routing_layers [expr {[llength $high] == 0}] [expr {[llength $high] ? [lsort -unique $high] : "nothing above M6"}]

# Scan chains, traced from scan_in[k] to scan_out[k] through the buffers that
# repair put on the way.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
set lengths {}
set chain_faults {}
for {set k 0} {$k < 4} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$k\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next {}
    set end {}
    foreach sink [sinks $net] {
      if {[string match *ITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} { lappend next $sink }
      if {[string match *BTerm* $sink] && [string match scan_out* [$sink getName]]} { lappend end [$sink getName] }
    }
    if {[llength $next] == 1 && [llength $end] == 0 && $length <= $scan_flops} {
      incr length
      set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
    } else {
      break
    }
  }
  if {[llength $end] != 1 || [lindex $end 0] ne "scan_out\[$k\]"} {
    lappend chain_faults "chain $k ends at {$end} after $length flops"
  }
  lappend lengths $length
}
set total [tcl::mathop::+ 0 {*}$lengths]
if {$total != $scan_flops} { lappend chain_faults "$total of $scan_flops scan flops on chains" }
judge scan_chains [expr {[llength $chain_faults] == 0}] [expr {[llength $chain_faults] ? $chain_faults : "lengths $lengths"}]
set spread [expr {[llength $lengths] ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::max {*}$lengths]) : 1.0}]
judge chain_balance [expr {$spread <= 0.10}] [format "longest and shortest differ by %.1f%%" [expr {100 * $spread}]]

puts "floorplan check: $failures failures"
if {$failures} { exit 1 }
