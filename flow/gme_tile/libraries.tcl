# Reads the kit's Liberty for each corner named, in the Vt flavours whose
# LEF the database holds, and sets the wire parasitics.
proc read_libraries {corners} {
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
  }

  source $kit/setRC.tcl
  # The platform's average clock wire of 51 ohm/um fits the thin lower layers,
  # so clock nets are estimated with M5 instead, where the tree is routed.
  set_wire_rc -clock -layer M5
}
