source flow/gme_tile/settings.tcl

read_db build/gme_tile/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 under every row, M5 straps across them and M6 straps on
# top. The M6 straps are the tile's supply pins, where the top's M7 lands.
# The M5 straps are three times as dense as the platform's because the thin
# rails between them set the drop. At a 5.4 um pitch the placed tile dropped
# 0.97% (39 mW at TT, default activity) against its share of 0.5%, and at
# 1.8 um it dropped 0.44%.
define_pdn_grid -name tile -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer $south_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid tile -layer $top_layer -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $south_layer]
add_pdn_connect -grid tile -layers [list $south_layer $top_layer]
pdngen

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open build/gme_tile/3_pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pins [llength [$bpin getBoxes]]
    }
  }
  set straps [dict create]
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      } else {
        dict incr straps [[$box getTechLayer] getName]
      }
    }
  }
  puts $report [format "%-4s pin shapes %d on %s, vias %d" $net_name $pins $top_layer $vias]
  dict for {layer count} $straps {
    puts $report [format "%-4s %-3s shapes %d" $net_name $layer $count]
  }
}
close $report

write_db build/gme_tile/3_pdn.odb
