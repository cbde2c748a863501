source flow/gme_tile/libraries.tcl

read_db build/gme_tile/7_route.odb
read_libraries {ss}

# Plain fillers close every row. They have no metal above the M1 rails, so
# they can follow the routing. The placer fills next to each cell with the
# filler of its threshold flavour, so every flavour in the database is named.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {_28_([A-Z]+)_} [$lib getName] -> flavour]} {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect

# final checks
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets in the final tile"
}
if {[check_antennas -report_file build/gme_tile/6_final_antennas.rpt] != 0} {
  error "antenna violations in the final tile, see build/gme_tile/6_final_antennas.rpt"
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

# The database and the DEF come before extraction, which drops the
# router's patches.
write_db build/gme_tile/6_final.odb
write_def build/gme_tile/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/gme_tile/6_final.v

# The platform has one set of extraction rules, so the three corners' SPEF
# files hold the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir build/gme_tile/views
foreach corner {ss tt ff} {
  write_spef build/gme_tile/views/gme_tile_$corner.spef
}
