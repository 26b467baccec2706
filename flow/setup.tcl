proc read_libraries {} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }

  # pads are placed by the floorplan, never by repair
  set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
}

proc set_layers_and_wires {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The board load on a port is beyond the pad's own limit, so repair would
# buffer between pad and port. Every stage leaves those nets as they are.
proc keep_pad_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  set_dont_touch [get_nets $nets]
}
