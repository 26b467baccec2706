# one buffer for a port's toggle and launch registers, fanning out to leaves
# of at most eight
proc hang_transmit_cluster {port} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # toggle and launch registers
  set sinks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "core.${port}_egress.*" $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    if {[string match "*launch*" $name] || [string match "*clock_rise*" $name] || [string match "*clock_fall*" $name]} {
      set box [$inst getBBox]
      lappend sinks [list [$inst findITerm CLK] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] != 22} {
    error "transmit leaves: $port has [llength $sinks] toggle and launch registers, not 22"
  }

  # The falling-edge registers are rising-edge cells behind the tree's
  # inverter, so the edge is taken from the register's name.
  set edges [dict create rise {} fall {}]
  foreach sink $sinks {
    set name [[[lindex $sink 0] getInst] getName]
    dict lappend edges [expr {[string match "*rise*" $name] ? "rise" : "fall"}] $sink
  }
  if {[llength [dict get $edges rise]] != 11} {
    error "transmit leaves: $port has [llength [dict get $edges rise]] rising-edge registers, not 11"
  }

  # the leaf that holds most rising-edge registers, and the net above it
  set counts [dict create]
  foreach sink [dict get $edges rise] {
    dict incr counts [[[lindex $sink 0] getNet] getName]
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf_buffer [[[$block findNet $leaf_net] getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} {
    error "transmit leaves: $port leaf $leaf_net is driven by [[$leaf_buffer getMaster] getName], not a buffer"
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set old_nets {}
  foreach sink $sinks {
    set name [[[lindex $sink 0] getNet] getName]
    if {$name ni $old_nets} {
      lappend old_nets $name
    }
  }

  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set root_net [odb::dbNet_create $block "${port}_launch_clock"]
  $root_net setSigType CLOCK
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] "${port}_launch_clock_root"]
  [$root findITerm A] connect $parent
  [$root findITerm X] connect $root_net
  $root setLocation [expr {$sum_x / 22}] [expr {$sum_y / 22}]
  $root setPlacementStatus PLACED
  set nets [list [$root_net getName]]
  set cells [list [$root getName]]

  # Rising- and falling-edge registers split below the root, through a
  # buffer and an inverter of like delay, and each side is cut into leaves
  # of at most eight in x order.
  set leaf_count 0
  foreach {edge master} {rise sg13g2_buf_4 fall sg13g2_inv_4} {
    set branch_net [odb::dbNet_create $block "${port}_launch_clock_$edge"]
    $branch_net setSigType CLOCK
    set branch [odb::dbInst_create $block [$db findMaster $master] "${port}_launch_clock_${edge}_branch"]
    [$branch findITerm A] connect $root_net
    [$branch findITerm [expr {$edge eq "rise" ? "X" : "Y"}]] connect $branch_net
    $branch setLocation [expr {$sum_x / 22}] [expr {$sum_y / 22}]
    $branch setPlacementStatus PLACED
    lappend nets [$branch_net getName]
    lappend cells [$branch getName]

    set sorted [lsort -integer -index 1 [dict get $edges $edge]]
    set count [expr {([llength $sorted] + 7) / 8}]
    set size [expr {([llength $sorted] + $count - 1) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set group [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
      set net [odb::dbNet_create $block "${port}_launch_clock_${edge}_$index"]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "${port}_launch_clock_${edge}_leaf_$index"]
      [$buffer findITerm A] connect $branch_net
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend nets [$net getName]
      lappend cells [$buffer getName]
      incr leaf_count
    }
  }

  # leaves that the registers left empty, and buffers above them left with
  # nothing to drive
  set removed 0
  set pending $old_nets
  while {[llength $pending] > 0} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$loads == 0 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set above [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      lappend pending [$above getName]
      incr removed
    }
  }

  # The falling-edge registers see the source's falling edge, which reaches
  # the tree later than the rising one, mostly in the clock pad (about
  # 0.6 ns at the slow corner). A delay cell in front of the rising side
  # takes up most of that, so that the cluster's two edges no longer bracket
  # the core's registers by more than the domain's skew allows. Each delay
  # cell is timed and the one that leaves the two edges nearest is kept.
  estimate_parasitics -placement
  set rising {}
  set falling {}
  foreach sink $sinks {
    if {[lsearch -exact [dict get $edges rise] $sink] >= 0} {
      lappend rising [lindex $sink 0]
    } else {
      lappend falling [lindex $sink 0]
    }
  }
  set rise_branch [$block findInst "${port}_launch_clock_rise_branch"]
  set delay_net [odb::dbNet_create $block "${port}_launch_clock_rise_late"]
  $delay_net setSigType CLOCK
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] "${port}_launch_clock_rise_delay"]
  [$delay findITerm A] connect $root_net
  [$delay findITerm X] connect $delay_net
  $delay setLocation [expr {$sum_x / 22}] [expr {$sum_y / 22}]
  $delay setPlacementStatus PLACED
  [$rise_branch findITerm A] disconnect
  [$rise_branch findITerm A] connect $delay_net
  set split_best {}
  foreach master {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    $delay swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set split [expr {[mean_arrival $falling fall] - [mean_arrival $rising rise]}]
    if {$split_best eq {} || abs($split) < abs([lindex $split_best 1])} {
      set split_best [list $master $split]
    }
  }
  lassign $split_best master split
  $delay swapMaster [$db findMaster $master]
  lappend cells [$delay getName]
  lappend nets [$delay_net getName]

  # The cluster hangs first from the net above
  # its leaf and is then moved up the tree until the mean of its two edges'
  # latencies is the mean latency of the core's registers, so that the
  # cluster straddles them. It goes to the buffer net with room whose
  # arrival is nearest.
  estimate_parasitics -placement
  set excess [expr {([mean_arrival $rising rise] + [mean_arrival $falling fall]) / 2 - [core_latency]}]
  set arrival [net_arrival $parent]
  set best $parent
  set best_arrival $arrival
  set net $parent
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set here [net_arrival $net]
    if {$loads < 8 && abs($here - ($arrival - $excess)) < abs($best_arrival - ($arrival - $excess))} {
      set best $net
      set best_arrival $here
    }
  }
  if {$best ne $parent} {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
    set parent $best
  }

  set fanout 0
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
  return [format "%s: 22 registers from %d leaves onto %d under %s, fed from %s (fanout %d, %.3f ns earlier against %.3f ns late), %d emptied tree buffers removed, rising side behind %s with the edges %.3f ns apart" \
    $port [llength $old_nets] $leaf_count [$root getName] [$parent getName] $fanout [expr {$arrival - $best_arrival}] \
    $excess $removed $master $split]
}

# mean latency of clock pins from the core clock's edge, at the latest corner
proc mean_arrival {iterms edge} {
  set offset [expr {$edge eq "rise" ? 0 : [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 1]]}]
  set sum 0.0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise] - $offset}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# mean rising arrival at the core's own registers
proc core_latency {} {
  set sum 0.0
  set pins [core_sinks]
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# rising arrival at the driver of a clock net
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
