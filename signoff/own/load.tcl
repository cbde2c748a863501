# Reads the level named by OWN_DB, a database, or by OWN_NETLIST and
# OWN_TOP, a netlist linked against the kit's LEF and any block abstract
# named by OWN_LEF.
if {[info exists ::env(OWN_NETLIST)]} {
  set kit $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $kit/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {[info exists ::env(OWN_LEF)]} {
    read_lef $::env(OWN_LEF)
  }
  read_verilog $::env(OWN_NETLIST)
  link_design $::env(OWN_TOP)
} else {
  read_db $::env(OWN_DB)
}
set block [ord::get_db_block]
