source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

read_db build/gme_tile/1_synth.odb
read_libraries {ss ff}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open build/gme_tile/2_floorplan.rpt w]

# synthesized area and the growth still to come
set cells 0
set flops 0
set area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  set area [expr {$area + $cell_area}]
  incr cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    incr flops
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($micron * $micron)}]
    set scan_growth [expr {$scan_growth + $twin_area - $cell_area}]
  }
}
set final_area [expr {($area + $scan_growth) * (1.0 + $repair_growth)}]

# Outline. The core holds the final cells at the target utilization inside a
# margin m, and the die is twice as tall as wide, so (W - 2m)(2W - 2m) = A.
# W is then rounded to 2.16 um, the common multiple of the site (0.054), the
# M5 pitch (0.048) and, for the height, the row (0.27) and the M4 pitch.
set core_target [expr {$final_area / $utilization}]
set m $core_margin
set width [expr {(6.0 * $m + sqrt(4.0 * $m * $m + 8.0 * $core_target)) / 4.0}]
set width [expr {round($width / 2.16) * 2.16}]
set height [expr {$aspect * $width}]
initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $m $m [expr {$width - $m}] [expr {$height - $m}]] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts $report [format "synthesized cells        %d (%d flops)" $cells $flops]
puts $report [format "synthesized area         %.1f um2" $area]
puts $report [format "scan flop growth         %.1f um2" $scan_growth]
puts $report [format "repair and tree growth   %.0f%% (assumed)" [expr {100 * $repair_growth}]]
puts $report [format "final cell area          %.1f um2" $final_area]
puts $report [format "core area needed         %.1f um2 at %.0f%%" $core_target [expr {100 * $utilization}]]
puts $report [format "die                      %.2f x %.2f um" $width $height]
puts $report [format "core                     %.2f x %.2f um, %.1f um2" \
  [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $core_area]
puts $report [format "expected utilization     %.1f%%" [expr {100 * $final_area / $core_area}]]

# well taps, in the flavour of the flops
regexp {_28_([A-Z]+)_} [[lindex [[ord::get_db] getLibs] 0] getName] -> primary
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary

# constant drivers next to their loads
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_$primary/L]
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_$primary/H]

# West and east chain pins. Bit for bit, chain_out sits on the M4 track of its
# chain_in, three tracks apart from 6 um above the south edge. With two
# tracks from 3 um, the chain_in hold buffers and the feeder pins met in the
# south-west corner, and global routing overflowed there after hold repair.
set chain_grid [$block findTrackGrid [[$block getTech] findLayer $chain_layer]]
set chain_tracks [lsort -integer -unique [$chain_grid getGridY]]
set track [lsearch -bisect -integer $chain_tracks [expr {6 * $micron}]]
set chain_bits [port_names chain_in_*]
foreach pin $chain_bits {
  set y [expr {[lindex $chain_tracks $track] / double($micron)}]
  regsub {^chain_in_} $pin chain_out_ partner
  place_pin -pin_name $pin -layer $chain_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $partner -layer $chain_layer -location [list $width $y] -force_to_die_boundary
  incr track 3
}

# South pins. The feeder inputs take the west half and the register-file
# writes, reset and test pins the east half, with core_clk between them. Scan
# pins k sit at the foot of the k-th quarter, where chain k is stitched.
set west_pins [concat feed_valid feed_gram feed_bank [port_names {feed_mask[*] feed_data[*]}]]
set east_pins [concat rst_n rf_we rf_bank [port_names {rf_addr[*] rf_wdata[*]}] scan_en test_mode]
for {set k 0} {$k < $scan_chains} {incr k} {
  set share [expr {($k + 0.5) / $scan_chains}]
  if {$share < 0.5} {
    set west_pins [linsert $west_pins [expr {round(2 * $share * [llength $west_pins])}] scan_in[$k] scan_out[$k]]
  } else {
    set east_pins [linsert $east_pins [expr {round((2 * $share - 1) * [llength $east_pins])}] scan_in[$k] scan_out[$k]]
  }
}

# The pins keep off the tracks of the power straps on the same layer and
# their neighbours. On the straps, 57 of 221 pins had to leave on another
# layer below the rail vias, and detailed routing stalled there.
set south_grid [$block findTrackGrid [[$block getTech] findLayer $south_layer]]
set strap_start [expr {[$core xMin] / double($micron) + $strap_offset - $strap_width / 2}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set south_tracks {}
foreach x [lsort -integer -unique [$south_grid getGridX]] {
  set into [expr {fmod($x / double($micron) - $strap_start + 0.06, $strap_pitch)}]
  if {$into < 0} {
    set into [expr {$into + $strap_pitch}]
  }
  if {$into > $strap_span + 0.12} {
    lappend south_tracks $x
  }
}
set middle [lsearch -bisect -integer $south_tracks [expr {round($width * $micron / 2)}]]
set first [lsearch -bisect -integer $south_tracks [expr {2 * $micron}]]
set last [lsearch -bisect -integer $south_tracks [expr {round(($width - 2) * $micron)}]]
place_pin -pin_name core_clk -layer $south_layer -location [list [expr {[lindex $south_tracks $middle] / double($micron)}] 0] -force_to_die_boundary
foreach side {west east} from [list $first [expr {$middle + 2}]] to [list [expr {$middle - 2}] $last] {
  set pins [set ${side}_pins]
  set step [expr {($to - $from) / double([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set x [expr {[lindex $south_tracks [expr {$from + round($index * $step)}]] / double($micron)}]
    place_pin -pin_name $pin -layer $south_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

puts $report [format "west pins                %d on %s" [llength $chain_bits] $chain_layer]
puts $report [format "east pins                %d on %s" [llength $chain_bits] $chain_layer]
puts $report [format "south pins               %d on %s" [expr {[llength $west_pins] + [llength $east_pins] + 1}] $south_layer]
close $report

write_db build/gme_tile/2_floorplan.odb
