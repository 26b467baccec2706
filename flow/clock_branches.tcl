proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Latency of a sink at the slow corner, from the source edge that triggers
# it, midway between early and late as the sign-off timing takes it. The
# source edge is read from the path, because the falling-edge registers are
# rising-edge cells behind an inverter of the tree. A pin that no clock
# reaches in this mode has none.
proc sink_latency {pin} {
  set active [expr {[string match */GATE_N [get_full_name $pin]] ? "f" : "r"}]
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([v^])\) r (\S+) f (\S+)} $line -> clock mark rise fall]} {
      continue
    }
    set value [expr {$active eq "r" ? $rise : $fall}]
    if {[string match ---* $value]} {
      continue
    }
    lassign [split $value :] early late
    set edge_time [lindex [[lindex [get_clocks $clock] 0] waveform] [expr {$mark eq "^" ? 0 : 1}]]
    lappend found [expr {($early + $late) / 2 - [sta::time_sta_ui $edge_time]}]
  }
  if {[llength $found] > 1} {
    error "clock branches: [get_full_name $pin] has [llength $found] clock arrivals"
  }
  return [lindex $found 0]
}

proc latency_range {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set latency [sink_latency $pin]
    if {$latency eq ""} {
      continue
    }
    if {$early eq {} || $latency < $early} {
      set early $latency
    }
    if {$late eq {} || $latency > $late} {
      set late $latency
    }
  }
  return [list $early $late]
}

# register clock pins of a clock; clock gates are no sinks of the tree
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -level_sensitive -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# In test mode each receive port domain runs from clk through its clock mux.
# The builder balances the mux's clk input like a register's clock pin, so
# the port's own tree then comes on top of the core's latency, and its
# falling-edge capture registers, late by the clock pad's slow falling edge,
# were the last sinks of clk in scan capture. The mux input is therefore
# hung higher in the clk tree, skipping buffers of its own branch, where the
# test-mode arrival of the port domain is centred on the core's. Each choice
# is timed, and only buffers that serve the mux alone are skipped.
proc hang_test_clock {port core_pins} {
  set block [ord::get_db_block]
  set muxes {}
  foreach inst [$block getInsts] {
    if {[string match "core.${port}_clock_mux.*" [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "test clock: [llength $muxes] clock muxes for $port, not 1"
  }
  set mux [lindex $muxes 0]
  set test_input [$mux findITerm A1]

  # port registers, listed in the functional mode
  set pins [clock_sinks ${port}_clk]
  if {[llength $pins] == 0} {
    error "test clock: $port has no registers"
  }

  # the branch above the mux input, up to the net that the first tree
  # buffer drives and below the clock root, which is held
  set chain {}
  set net [$test_input getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
        || [[$driver getInst] isDoNotTouch]} {
      break
    }
    set buffer [$driver getInst]
    lappend chain [list $net $buffer]
    set net [[$buffer findITerm A] getNet]
    if {[$net isDoNotTouch]} {
      break
    }
  }

  # Every load that serves the mux alone may be moved up to any net above
  # it with room, skipping the buffers between. A move must leave the core's
  # own spread as it was, and the moved pin's slew under 0.3 ns at the slow
  # corner, about the largest that the builder leaves in the tree; the pad
  # net itself takes no load, because a long wire there slows every sink.
  set_case_analysis 1 [get_ports test_mode]
  estimate_parasitics -placement
  lassign [latency_range $pins] port_early port_late
  lassign [latency_range $core_pins] core_early core_late
  set start [expr {max($core_late, $port_late) - min($core_early, $port_early)}]
  set core_spread [expr {$core_late - $core_early}]
  set best [list $start $test_input [$test_input getNet]]
  set load $test_input
  for {set low 0} {$low < [llength $chain] - 1} {incr low} {
    set home [lindex $chain $low 0]
    for {set high [expr {$low + 1}]} {$high < [llength $chain]} {incr high} {
      set target [lindex $chain $high 0]
      # a net that the other mux has already taken is held
      if {[input_loads $target] >= 8 || [$target isDoNotTouch]} {
        continue
      }
      $load disconnect
      $load connect $target
      estimate_parasitics -placement
      lassign [latency_range $pins] early late
      lassign [latency_range $core_pins] now_early now_late
      set spread [expr {max($now_late, $late) - min($now_early, $early)}]
      set slew [get_property [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max_rise]
      puts [format "test clock: %s load %s on %s, spread %.3f, slew %.3f" $port [[$load getInst] getName] [$target getName] $spread $slew]
      if {$spread < [lindex $best 0] && $slew < 0.3 && $now_late - $now_early <= $core_spread + 0.001} {
        set best [list $spread $load $target]
      }
      $load disconnect
      $load connect $home
    }
    if {[input_loads $home] != 1} {
      break
    }
    set load [[lindex $chain $low 1] findITerm A]
  }
  lassign $best spread load target

  # apply the best choice, and remove the buffers left without loads
  set removed 0
  if {[$load getNet] ne $target} {
    set net [$load getNet]
    $load disconnect
    $load connect $target
    while {$net ne $target && [input_loads $net] == 0} {
      set buffer [[$net getFirstOutput] getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $above
      incr removed
    }
  }
  set_dont_touch [get_nets [$target getName]]
  estimate_parasitics -placement
  lassign [latency_range $pins] early late
  lassign [latency_range $core_pins] now_early now_late
  set_case_analysis 0 [get_ports test_mode]
  return [format "%s: %s on %s, %d buffers removed, test-mode latency %.3f to %.3f ns (was %.3f to %.3f) against the core's %.3f to %.3f, spread %.3f ns (was %.3f)" \
    $port [[$load getInst] getName] [$target getName] $removed $early $late $port_early $port_late $now_early $now_late \
    [expr {max($now_late, $late) - min($now_early, $early)}] $start]
}

# the core's own registers, those that no receive clock reaches
proc core_sinks {} {
  set port_pins [dict create]
  foreach pin [concat [clock_sinks frx_clk] [clock_sinks atx_clk]] {
    dict set port_pins [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [clock_sinks clk] {
    if {![dict exists $port_pins [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# the rx, tx and cfg root gates, or none in a netlist without them
proc root_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^core\.(rx|tx|cfg)_root_gate\.} [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] ni {0 3}} {
    error "clock root: [llength $gates] root gates, not 3"
  }
  return $gates
}

# The clock root is the buffer that the clock pad drives alone. A buffer
# placed there by hand before the builder did not last, because the builder
# replaces every buffer of the tree.
proc clock_root {} {
  set block [ord::get_db_block]
  set pad {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq {}} {
    error "clock root: no pad on clk"
  }
  set loads [lmap iterm [[[$pad findITerm p2c] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "clock root: the clock pad drives [llength $loads] loads, not one tree buffer"
  }
  return [[[lindex $loads 0] getInst] getName]
}

# registers and gates behind a clock net, without passing a gate
proc tree_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# A root gate that the builder hung below the root net is moved up onto it,
# and the buffers that it passed go below it instead, so that its branch
# keeps its latency behind the gate.
proc lift_root_gate {gate root_net} {
  set clock_pin [$gate findITerm CLK]
  set chain {}
  set net [$clock_pin getNet]
  while {$net ne $root_net} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "clock root: [$gate getName] hangs below [$driver getName], which is no tree buffer"
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    return 0
  }

  # gate onto the root net
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $root_net

  # the passed buffers again, in the same order, below the gate
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set block [ord::get_db_block]
  lassign [$gate getLocation] x y
  set above $gated_net
  set index 0
  foreach buffer [lreverse $chain] {
    set net [odb::dbNet_create $block "[$gated_net getName]_lift_$index"]
    $net setSigType CLOCK
    set moved [odb::dbInst_create $block [$buffer getMaster] "[$gate getName]_lift_$index"]
    [$moved findITerm A] connect $above
    [$moved findITerm X] connect $net
    $moved setLocation $x $y
    $moved setPlacementStatus PLACED
    set above $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $above
  }

  # the old chain, where it is left without loads
  set net $old_net
  while {$net ne $root_net && [input_loads $net] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  return [llength $chain]
}

# The root net drives the root gates and one branch for each ungated
# cluster. Each branch is reported with its registers' latency against that
# of the gated registers within 150 um of their centre.
proc report_clock_root {root gates core_pins} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set root_net [[[$block findInst $root] findITerm X] getNet]
  set lines {}

  # latency and place of every core register
  set latency [dict create]
  foreach pin $core_pins {
    set value [sink_latency $pin]
    if {$value ne ""} {
      set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
      dict set latency [get_full_name $pin] [list $value [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # ungated branches
  set branches {}
  set ungated {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [lsearch -exact $gates [$iterm getInst]] >= 0} {
      continue
    }
    set inst [$iterm getInst]
    set sinks [list $iterm]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set sinks [tree_loads [[$inst findITerm X] getNet]]
    }
    set names [lmap sink $sinks {expr {"[[$sink getInst] getName]/[[$sink getMTerm] getName]"}}]
    lappend branches [list [$inst getName] $names]
    lappend ungated {*}$names
  }
  set others [dict remove $latency {*}$ungated]
  foreach branch $branches {
    lassign $branch name names
    set values {}
    set x 0
    set y 0
    foreach sink $names {
      if {[dict exists $latency $sink]} {
        lassign [dict get $latency $sink] value sink_x sink_y
        lappend values $value
        incr x $sink_x
        incr y $sink_y
      }
    }
    if {[llength $values] == 0} {
      lappend lines "branch $name: [llength $names] loads, no register"
      continue
    }
    set x [expr {$x / [llength $values]}]
    set y [expr {$y / [llength $values]}]
    set near {}
    dict for {sink entry} $others {
      lassign $entry value sink_x sink_y
      if {abs($sink_x - $x) + abs($sink_y - $y) <= 150 * $dbu} {
        lappend near $value
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set gated_mean [expr {[llength $near] ? [tcl::mathop::+ {*}$near] / [llength $near] : "none"}]
    lappend lines [format "branch %s at %.0f %.0f um: %d registers, latency %.3f to %.3f ns, gated registers near it %s" \
      $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[llength $near] ? [format "%d at %.3f ns mean against %.3f" [llength $near] $gated_mean $mean] : "none"}]]
  }
  lappend lines [format "root net %s: %d root gates, %d ungated branches, %d ungated loads" [$root_net getName] \
    [llength $gates] [llength $branches] [llength $ungated]]
  return $lines
}
