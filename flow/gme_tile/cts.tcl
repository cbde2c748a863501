source flow/gme_tile/settings.tcl
source flow/gme_tile/libraries.tcl

read_db build/gme_tile/5_place.odb
read_libraries {ss ff}
read_sdc constraints/gme_tile/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
estimate_parasitics -placement

# Clock tree from the pin at the middle of the south edge, with BUFx12f
# leaves over clusters of up to 30 flops within 30 um and BUFx16f above
# them. On the placed tile, clusters of 16 to 40 flops were tried: 30 gave
# the smallest spread at SS (36 ps) with the chain registers within 8 ps,
# while 20 left the chain_in registers 20 ps apart between the west and east
# leaves.
# The tree builder finds no master for its dummy loads in this database
# (CTS-0118) and stops, so it balances without them.
clock_tree_synthesis \
  -buf_list BUFx12f_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets \
  -dont_use_dummy_load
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
