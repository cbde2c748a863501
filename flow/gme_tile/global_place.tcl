source flow/gme_tile/libraries.tcl

read_db build/gme_tile/4_scan.odb
read_libraries {ss ff}
read_sdc constraints/gme_tile/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# The placer's timing passes only weigh nets by the repairs that they try.
# Kept repairs would string scan_en into a chain of slew buffers before its
# tree is built by location in the next session.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.65

write_db build/gme_tile/5_1_global_place.odb
