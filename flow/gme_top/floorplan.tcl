source flow/gme_top/settings.tcl
source flow/gme_top/libraries.tcl

read_db build/gme_top/1_synth.odb
read_top_libraries ss

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open build/gme_top/2_floorplan.rpt w]

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# macros by query, and the synthesized cells around them
set tiles {}
set srams {}
set cells 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tiles [$inst getName]
  } elseif {$master eq $sram_master} {
    lappend srams [$inst getName]
  } else {
    incr cells
    if {[string match DFF* $master]} {
      incr flops
    }
  }
}
puts $report [format "synthesized cells   %d (%d flops)" $cells $flops]
set tiles [lsort -dictionary $tiles]
set corner_turn [lsort -dictionary [lsearch -all -inline -glob $srams $corner_turn_pattern]]
set gram_buffer [lsort -dictionary [lsearch -all -inline -glob $srams $gram_buffer_pattern]]
if {[llength $tiles] != 8 || [llength $corner_turn] != 4 || [llength $gram_buffer] != 2} {
  error "expected 8 tiles, 4 corner-turn and 2 Gram SRAMs, found $tiles / $corner_turn / $gram_buffer"
}

# The row follows the chain: tile k's chain_out must be tile k+1's chain_in.
for {set k 0} {$k < 7} {incr k} {
  set west [[[$block findInst [lindex $tiles $k]] findITerm chain_out_valid] getNet]
  set east [[[$block findInst [lindex $tiles [expr {$k + 1}]]] findITerm chain_in_valid] getNet]
  if {$west eq "NULL" || $west ne $east} {
    error "[lindex $tiles $k] does not feed [lindex $tiles [expr {$k + 1}]] on the chain"
  }
}

set tile_width [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]

# Outline. Tile origins sit on 0.432 um in x (site 0.054, M5 pitch 0.048)
# and 2.16 um in y (row 0.27, M4 pitch 0.048), so the tiles' pins land on the
# top's tracks and chain_out meets chain_in on one M4 track. The core margin
# is 2.16 um for the same reason, since the SRAMs sit flush on the core's
# south edge. Rows stop on the core's north edge, just above the tiles.
# Width is the tile row plus an edge strip on each side for the
# port registers and chain ends. Height stacks the SRAM strip, the feeder
# band and the tile row.
set pitch [snap_up [expr {$tile_width + $channel}] 0.432]
set channel [expr {$pitch - $tile_width}]
set row_x [snap_up [expr {$core_margin + $edge_strip}] 0.432]
set row_width [expr {7 * $pitch + $tile_width}]
set die_width [expr {$row_x + $row_width + $edge_strip + $core_margin}]
set die_width [snap_up $die_width 0.432]
set sram_y $core_margin
set row_y [snap_up [expr {$sram_y + $sram_height + $band}] 2.16]
set core_top [expr {$core_margin + [snap_up [expr {$row_y + $tile_height - $core_margin}] 0.27]}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts $report [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $report [format "tile                %.3f x %.3f um, pitch %.3f um, channel %.3f um" $tile_width $tile_height $pitch $channel]
puts $report [format "feeder band         %.3f um" [expr {$row_y - $sram_y - $sram_height}]]

# tile row, west to east in chain order
for {set k 0} {$k < 8} {incr k} {
  set x [expr {$row_x + $k * $pitch}]
  place_macro -macro_name [lindex $tiles $k] -location [list $x $row_y] -orientation R0 -exact
  puts $report [format "%-22s R0  %9.3f %9.3f" [lindex $tiles $k] $x $row_y]
}

# Every chain_out bit must meet its chain_in bit across the channel on one
# layer and one track of the top.
proc pin_shape {master name} {
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  list [[$box getTechLayer] getName] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set master [$db findMaster $tile_master]
set chain_layer [[$block getTech] findLayer $horizontal_pin_layer]
set chain_tracks [[$block findTrackGrid $chain_layer] getGridY]
set row_y_dbu [expr {round($row_y * $micron)}]
set chain_bits 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![regsub {^chain_in_} $name chain_out_ partner]} continue
  lassign [pin_shape $master $name] west_layer west_y
  lassign [pin_shape $master $partner] east_layer east_y
  if {$west_layer ne $east_layer || $west_y != $east_y} {
    error "$partner ($east_layer, $east_y) is not on the track of $name ($west_layer, $west_y)"
  }
  if {[lsearch -exact $chain_tracks [expr {$row_y_dbu + $west_y}]] < 0} {
    error "$name lies off the top's $horizontal_pin_layer tracks"
  }
  incr chain_bits
}
puts $report [format "chain pins          %d a side, on the tracks of their partners" $chain_bits]

# Channels hold no cells, so chain hold is fixed inside the tiles.
for {set k 0} {$k < 7} {incr k} {
  set x [expr {$row_x + $k * $pitch + $tile_width}]
  create_blockage -region [list $x $row_y [expr {$x + $channel}] [expr {$row_y + $tile_height}]]
}

# SRAMs along the south edge. The corner-turn SRAMs share the span of tiles 0
# and 1 and face west, towards the estimate input and the head of the feeder
# bus. The Gram SRAMs share tile 7's span and face east, towards the collector
# and m_gram. Each is pushed to the far end of its slot, so the logic and hold
# buffers at its pins get the rest of the slot.
set slot [expr {($pitch + $tile_width) / 4.0}]
set index 0
foreach sram $corner_turn {
  set x [expr {floor(($row_x + ($index + 1) * $slot - $sram_width) / 0.054) * 0.054}]
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation R0 -exact
  puts $report [format "%-22s R0  %9.3f %9.3f" $sram $x $sram_y]
  incr index
}
set slot [expr {$tile_width / 2.0}]
set index 0
foreach sram $gram_buffer {
  set x [expr {ceil(($row_x + 7 * $pitch + $index * $slot) / 0.054) * 0.054}]
  place_macro -macro_name $sram -location [list $x $sram_y] -orientation MY -exact
  puts $report [format "%-22s MY  %9.3f %9.3f" $sram $x $sram_y]
  incr index
}

# Rows are cut around the macros, closing the channels completely.
regexp {_28_([A-Z]+)_} [[lindex [$db getLibs] 0] getName] -> primary
set row_halo_x [snap_up [expr {$channel / 2.0 + 0.054}] 0.054]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# constant drivers next to their loads
repair_tie_fanout -separation 1 [get_lib_pins TIELOx1_ASAP7_75t_$primary/L]
repair_tie_fanout -separation 1 [get_lib_pins TIEHIx1_ASAP7_75t_$primary/H]

# Places pins evenly on the tracks of one edge between two coordinates (um).
proc place_edge_pins {pins edge from to} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    set layer $::horizontal_pin_layer
    set tracks [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridY]
  } else {
    set layer $::vertical_pin_layer
    set tracks [[$block findTrackGrid [[$block getTech] findLayer $layer]] getGridX]
  }
  set tracks [lsort -integer -unique $tracks]
  set first [lsearch -bisect -integer $tracks [expr {round($from * $micron)}]]
  set last [lsearch -bisect -integer $tracks [expr {round($to * $micron)}]]
  set step [expr {[llength $pins] > 1 ? ($last - $first) / double([llength $pins] - 1) : 0}]
  set index 0
  foreach pin $pins {
    set track [expr {[lindex $tracks [expr {$first + round($index * $step)}]] / double($micron)}]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list [microns [$die xMax]] $track] }
      south { set location [list $track 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return [llength $pins]
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]
}

# West: estimates beside the corner-turn SRAMs, samples at the feeder band and
# the foot of tile 0, where the sample skid and RE assembly sit.
set estimate_pins [port_names {s_est_*}]
set sample_pins [port_names {s_sample_*}]
set pins [place_edge_pins $estimate_pins west [expr {$sram_y + 1}] [expr {$sram_y + $sram_height - 1}]]
puts $report [format "west pins           %d estimate on %s" $pins $horizontal_pin_layer]
set pins [place_edge_pins $sample_pins west [expr {$sram_y + $sram_height + 1}] [expr {$row_y + $tile_height / 2}]]
puts $report [format "west pins           %d sample on %s" $pins $horizontal_pin_layer]

# East: Gram beside the Gram SRAMs, MF at the band and the foot of tile 7.
set pins [place_edge_pins [port_names {m_gram_*}] east [expr {$sram_y + 1}] [expr {$sram_y + $sram_height - 1}]]
puts $report [format "east pins           %d Gram on %s" $pins $horizontal_pin_layer]
set pins [place_edge_pins [port_names {m_mf_*}] east [expr {$sram_y + $sram_height + 1}] [expr {$row_y + $tile_height / 2}]]
puts $report [format "east pins           %d MF on %s" $pins $horizontal_pin_layer]

# South: core_clk at the middle with reset and test beside it, and each top
# chain's scan pins under the tile whose chains it carries.
set middle [expr {$die_width / 2.0}]
set pins [place_edge_pins {scan_en rst_n core_clk test_mode} south [expr {$middle - 1.5}] [expr {$middle + 1.5}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set k [expr {$chain * 8 / $scan_chains}]
  set half [expr {$chain % 2}]
  set x [expr {$row_x + $k * $pitch + ($half + 0.5) * $tile_width / 2.0}]
  incr pins [place_edge_pins [list scan_in\[$chain\] scan_out\[$chain\]] south [expr {$x - 0.5}] [expr {$x + 0.5}]]
}
puts $report [format "south pins          %d on %s" $pins $vertical_pin_layer]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} {
  error "ports left without a pin: $unplaced"
}
close $report

write_db build/gme_top/2_floorplan.odb
