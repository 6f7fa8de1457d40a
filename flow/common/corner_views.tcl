# Shared steps of the one-corner sessions that write Liberty and SPEF views

# standard cells of one corner (SS, TT or FF), every Vt
proc read_corner_cells {corner} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach vt {L R SL} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
}

# ASAP7 has one set of extraction rules, so the corners' SPEF files agree.
proc extract_spef {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
