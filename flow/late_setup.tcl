# hold is repaired at the slow and the fast corner together
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
  set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1}
}

# Behind the tree, the timer gives a forwarded clock the latency of its
# toggle registers' clock pins for only some of its edges, and none to the
# early falling edge. The forwarded clocks therefore stay ideal, and their
# source latency is measured from the core clock's source through the tree,
# the toggle registers and the pad, as on the placement.
proc time_built_clocks {} {
  set ::clock_tree_built 1
  set built {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ni {ftx_clk arx_clk}} {
      lappend built $clock
    }
  }
  set_propagated_clock $built
  return [time_forwarded_clocks]
}

# With both corners in one session the measured latency of a forwarded clock
# mixes them (the slow corner's clock against the fast corner's data), which
# shows misses of several nanoseconds that neither corner has. Repair
# therefore leaves the transmit ports alone. Their balance was set at
# placement and is held by dont-touch, and the stage reports time them one
# corner at a time.
proc leave_transmit_ports {} {
  set_false_path -to [get_ports {ftx_* arx_*} -filter "direction == output"]
}

# In the scan modes the tester's inputs count from the clock pad, so every
# port path into a register loses the tree's latency to hold. A second hold
# repair therefore sees the functional, shift and capture constraints at
# both corners. It keeps 0.5 ns of setup slack, because its delay goes in
# front of the receive capture registers, which lose functional setup to it.
# The first set_mode drops the constraints read so far, so the functional
# ones are read again.
proc repair_test_hold {parasitics} {
  set sdc_dir [file dirname $::env(FLOW_SDC)]
  foreach mode {func shift capture} {
    set_mode $mode
    if {$mode ne "func"} {
      define_scene ${mode}_slow -mode $mode -liberty $::env(LIB_SLOW)
      define_scene ${mode}_fast -mode $mode -liberty $::env(LIB_FAST)
    }
    set ::clock_tree_built 1
    read_sdc [file join $sdc_dir $mode.sdc]
    estimate_parasitics $parasitics
    # The forwarded clocks serve only the transmit ports, which this
    # repair leaves alone, so the test modes time the core clock alone.
    if {$mode eq "func"} {
      time_built_clocks
    } else {
      set_propagated_clock [get_clocks clk]
    }
    leave_transmit_ports
  }
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.5
  set_mode func
}
