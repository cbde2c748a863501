source flow/gme_top/settings.tcl

read_db build/gme_top/6_4_hold.odb
# Plain fillers close every row. They have no metal above the M1 rails, so
# they can follow the routing. The placer fills next to each cell with the
# filler of its threshold flavour, so every flavour in the database is named.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {_28_([A-Z]+)_} [$lib getName] -> flavour]} {
    lappend fillers {*}[lmap name $filler_cells {string cat $name _ASAP7_75t_ $flavour}]
  }
}
filler_placement $fillers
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

# insert_buffer names each new net after its buffer, and a Verilog netlist
# cannot hold a wire and an instance of one name
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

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
