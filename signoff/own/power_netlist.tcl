# a netlist for the power simulation, with the database's names and without
# its physical cells
read_db $::env(POWER_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST_OUT)
puts "netlist of [[ord::get_db_block] getName] written to $::env(POWER_NETLIST_OUT)"
