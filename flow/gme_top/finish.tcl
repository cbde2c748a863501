source flow/gme_top/settings.tcl

read_db build/gme_top/6_2_route.odb
regexp {_28_([A-Z]+)_} [[lindex [[ord::get_db] getLibs] 0] getName] -> primary

# Plain fillers close every row. They have no metal above the M1 rails, so
# they can follow the routing.
filler_placement [lmap name $filler_cells {string cat $name _ASAP7_75t_ $primary}]
global_connect

# final checks
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets in the final top"
}
if {[check_antennas -report_file build/gme_top/6_final_antennas.rpt] != 0} {
  error "antenna violations in the final top, see build/gme_top/6_final_antennas.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/gme_top/6_final.odb
write_def build/gme_top/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/gme_top/6_final.v

save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} build/gme_top/6_final.png
