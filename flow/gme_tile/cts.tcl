source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

read_db build/gme_tile/5_place.odb
read_libraries {ss ff}
read_sdc constraints/gme_tile/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# Clock tree from the pin at the middle of the south edge, with leaves over
# clusters of up to 30 flops within 30 um. On the placed tile, clusters of 16
# to 40 flops were tried: 30 gave the smallest spread at SS (36 ps) with the
# chain registers within 8 ps, while 20 left the chain_in registers 20 ps
# apart between the west and east leaves.
# Each cluster gets the smallest of BUFx4f, BUFx6f and BUFx8 that carries it,
# and the levels above get BUFx10. Release 1.2's BUFx12f leaves and BUFx16f
# levels drew 1.90 mW of clock buffers at the workload (run M6's tree,
# placement estimates). BUFx8 levels gave 65 ps of skew and BUFx6f 75 ps
# (runs K7 and K9), against 59 ps with BUFx10 (K8).
# The tree builder finds no master for its dummy loads in this database
# (CTS-0118) and stops, so it balances without them.
clock_tree_synthesis \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx10_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets \
  -dont_use_dummy_load

# leaf buffers sized to their flops
# Below each clock gate the builder puts the root's cell at every level, and
# most of those buffers drive eight flops. Every buffer that drives only flop
# clock pins gets the smallest cell that keeps their slew within 50 ps at SS
# (about 37 ps at TT, against the 60 ps limit), which took the clock buffers
# from 1.40 to 1.07 mW at the workload (runs K26 and K21). One slew for all
# leaves also evens out their delays: the chain registers came within 9 ps,
# and within 18 ps at 45 or 48 ps. Sizing the upper levels the same way put
# the skew over 100 ps (K27).
estimate_parasitics -placement
set leaf_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_slew 50
foreach buffer [get_cells -filter "ref_name =~ BUF*"] {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  if {$net eq ""} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set leaf [llength $loads]
  foreach pin $loads {
    set flop [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin lib_pin_name] ne "CLK" || ![regexp {^(SDF|DFF)} $flop]} {
      set leaf 0
    }
  }
  if {!$leaf} continue
  foreach cell $leaf_cells {
    replace_cell $buffer $cell
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
    if {$slew <= $leaf_slew} break
  }
}
detailed_placement

# Stitched by location, many neighbours hang on different leaves, and hold
# repair put in 4,029 buffers. In leaf order it put in 1,803.
source flow/gme_tile/restitch.tcl
estimate_parasitics -placement

# Port budgets count from the mean clock arrival, which the constraints take
# from the tree once it is built.
set ::clock_tree_built 1
read_sdc constraints/gme_tile/func.sdc

# Setup is repaired under the functional mode's case analysis. With scan_en
# free, its 600 ps budget reaches the clock gates' SE pins about 150 ps ahead
# of the flops' clock and fails by up to 90 ps, a path that exists only in
# scan shift, at 100 MHz.
repair_timing -setup -setup_margin 15 -repair_tns 100

# Hold is repaired with scan_en and test_mode free, as in the flow's
# constraints, so that the shift paths along the chains are repaired too.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 10

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db build/gme_tile/6_cts.odb
