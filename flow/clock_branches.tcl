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

# Each root gate with the tree buffers above it and its arrival, and the
# latency of the registers behind each gate and of the ungated ones.
proc report_root_gates {gates core_pins} {
  set block [ord::get_db_block]
  set lines {}
  foreach gate $gates {
    set levels 0
    set net [[$gate findITerm CLK] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] isPad]} {
        break
      }
      incr levels
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set pin [sta::find_pin "[$gate getName]/CLK"]
    lappend lines [format "%s: %d tree cells above it, clock arrival %.3f ns" [$gate getName] $levels \
      [get_property $pin arrival_max_rise]]
  }
  set groups [dict create]
  foreach pin $core_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    set group ungated
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] isPad]} {
        break
      }
      if {[regexp {^core\.(rx|tx|cfg)_root_gate\.} [[$driver getInst] getName] -> name]} {
        set group $name
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        set input [[$driver getInst] findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set value [sink_latency $pin]
    if {$value ne ""} {
      dict lappend groups $group $value
    }
  }
  foreach group {rx tx cfg ungated} {
    if {![dict exists $groups $group]} {
      error "clock root: no registers behind $group"
    }
    set values [dict get $groups $group]
    lappend lines [format "%-8s %5d registers, latency %.3f to %.3f ns" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return $lines
}
