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

# The core clock stays ideal until the tree is built, and an ideal master
# gives a generated clock no delay of its own. Each forwarded clock
# therefore gets as source latency the delay from its toggle registers'
# clock pins to its pad, measured on the present placement. It rises on the
# falling-edge register and falls on the rising-edge one. The launch and
# toggle registers share one leaf of the tree, so their ideal clock pins
# stand for equal latency.
proc time_forwarded_clocks {} {
  set core [get_clocks clk]
  set report {}
  foreach clock [get_clocks {ftx_clk arx_clk}] {
    set pad [get_pins -of_objects [get_nets -of_objects [get_property $clock sources]] -filter "direction == output"]
    set toggles [get_pins -of_objects [get_cells -of_objects [get_fanin -to $pad -startpoints_only]] \
      -filter is_register_clock]
    if {[llength $toggles] != 2} {
      error "forwarded clock [get_name $clock]: [llength $toggles] toggle registers, not 2"
    }
    set_max_delay 100.0 -from $toggles -to $pad
    set_min_delay 0.0 -from $toggles -to $pad
    set values {}
    foreach {edge launch} {rise fall fall rise} {
      foreach {delay timing} {max late min early} {
        set path [find_timing_paths -${launch}_from $core -${edge}_to $pad -path_delay $delay]
        if {[llength $path] != 1} {
          error "forwarded clock [get_name $clock]: no $delay path to its $edge edge"
        }
        set latency [get_property $path arrival]
        lappend values $edge $timing $latency
      }
    }
    unset_path_exceptions -from $toggles -to $pad
    foreach {edge timing latency} $values {
      set_clock_latency -source -$edge -$timing $latency $clock
    }
    lappend report [format "%s source latency: rise %.3f to %.3f, fall %.3f to %.3f ns" [get_name $clock] \
      [lindex $values 5] [lindex $values 2] [lindex $values 11] [lindex $values 8]]
  }
  puts [join $report \n]
  return $report
}
