source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

read_db build/gme_tile/7_route.odb
read_libraries {ss}
set ::clock_tree_built 1
read_sdc constraints/gme_tile/func.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Slew on the extracted wires. Global routing's estimate left the net of a
# register with 40 loads at 356 ps against the kit's 320 ps limit.
read_spef build/gme_tile/7_2_eco_before.spef
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_check_types -max_slew -violators > build/gme_tile/7_2_eco_before.rpt

global_route -start_incremental
repair_design -slew_margin 10
detailed_placement

# nets of every new, resized or moved cell are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: $touched cells new, resized or moved"
global_route -end_incremental
detailed_route -output_drc build/gme_tile/7_2_eco_drc.rpt -verbose 1

write_db build/gme_tile/7_2_eco.odb
