# Parasitics of the routed tile for its ECO, from a session of their own,
# since extraction drops the router's patches from the database in memory.
read_db build/gme_tile/7_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/gme_tile/7_2_eco_before.spef
