source flow/gme_top/settings.tcl

read_db build/gme_top/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# Rails under every row, M7 straps over rows and tiles alike, and the M8 and
# M9 mesh that the bumps feed. The M9 straps are the top's supply pins.
# M7 runs at 5.4 um a net because the rows beside each SRAM end 2 um short
# of it, and at 10.8 um a rail there could hang 10 um off a single strap. It
# also puts three straps of each net over every SRAM.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}

# The deck wants 45 nm between V6 cuts, 46 between V7 and more than
# pdngen's default between V8, so every connection from M6 up has a pitch.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 supply straps meet the M7 straps
define_pdn_grid -macro -cells $tile_master -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 across the M4 supply pins, kept clear of the signal pins on the
# pin edge, and M6 under the M7 straps, since M5 and M7 run the same way.
# M5 is 0.216 um wide so that a net's M5 straps (about 0.3 ohm per um) share
# an SRAM's current with its three M7 straps (0.25 ohm per um) on the way up
# to the first M8 strap, as much as 16 um away. Wider M5 gains little.
define_pdn_grid -macro -cells $sram_master -name sram -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

set block [ord::get_db_block]
set report [open build/gme_top/3_pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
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
  puts $report [format "%-4s vias %d" $net_name $vias]
  dict for {layer count} $straps {
    puts $report [format "%-4s %-3s shapes %d" $net_name $layer $count]
  }
}

# every macro supply pin on the grid
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net_name {VDD VSS} {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no $net_name connection"
    }
  }
}
close $report

write_db build/gme_top/3_pdn.odb
