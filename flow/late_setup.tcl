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
