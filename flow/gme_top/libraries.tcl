# Reads, for each corner named, the kit's Liberty in the Vt flavours whose LEF
# the database holds, the SRAM's only (typical) view and the tile's view of
# that corner from TILE_LIB_<CORNER>, then sets the wire parasitics.
proc read_top_libraries {corners} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  source $kit/liberty_suppressions.tcl

  set flavours {}
  foreach lib [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_} [$lib getName] -> tag]} {
      lappend flavours ${tag}VT
    }
  }

  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach flavour $flavours {
      foreach file [list \
          AO_${flavour}_${process}_nldm_211120.lib.gz \
          INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
          OA_${flavour}_${process}_nldm_211120.lib.gz \
          SEQ_${flavour}_${process}_nldm_220123.lib \
          SIMPLE_${flavour}_${process}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_$file
      }
    }
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $::env(TILE_LIB_$process)
  }

  source $kit/setRC.tcl
  # The platform's average clock wire of 51 ohm/um fits the thin lower layers,
  # so clock nets are estimated with M6 instead, where the trunk's horizontal
  # wires are routed.
  set_wire_rc -clock -layer M6
}
