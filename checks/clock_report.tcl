# Arrival is that of the rising source edge at a cell's output, midway
# between early and late and without derates. Power comes from the idle-power
# check's per-cell reports where they are given.
source $::env(FLOW_DIR)/setup.tcl

proc fail {text} {
  puts "CLOCK-REPORT FAIL $text"
  exit 1
}

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
set_layers_and_wires
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [get_clocks {clk frx_clk atx_clk}]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell power from the idle-power check's per-cell reports, in mW
proc read_cell_power {file} {
  set power [dict create]
  if {$file eq ""} {
    return $power
  }
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      dict set power [lindex $line 4] [expr {[lindex $line 3] * 1000.0}]
    }
  }
  close $handle
  if {[dict size $power] == 0} {
    fail "no cell power read from $file"
  }
  return $power
}
set load_power [read_cell_power [expr {[info exists ::env(REPORT_LOAD_CELLS)] ? $::env(REPORT_LOAD_CELLS) : ""}]]
set idle_power [read_cell_power [expr {[info exists ::env(REPORT_IDLE_CELLS)] ? $::env(REPORT_IDLE_CELLS) : ""}]]

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    sg13g2_IOPad* { return pad }
    sg13g2_buf_* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_dlygate* { return delay }
    *lgcp* { return gate }
    sg13g2_mux2_* { return mux }
  }
  return sink
}

# arrival of the rising source edge at an output pin, midway between early
# and late
proc rise_arrival {pin_name clock} {
  with_output_to_variable text {report_arrival -digits 4 [get_pins $pin_name]}
  set found {}
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+) f (\\S+)" $line -> rise fall]} {
      foreach value [list $rise $fall] {
        if {![string match ---* $value]} {
          lassign [split $value :] early late
          lappend found [expr {($early + $late) / 2.0}]
        }
      }
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [lindex [lsort -real $found] 0]
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # half perimeter of the pins, for a stage without routes
    set box {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
      }
      if {$box eq {}} {
        set box [list $x $y $x $y]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      }
    }
    if {$box eq {}} {
      return 0.0
    }
    lassign $box x0 y0 x1 y1
    return [expr {double(($x1 - $x0) + ($y1 - $y0)) / $::dbu}]
  }
  return [expr {double([$wire getLength]) / $::dbu}]
}

proc net_capacitance {net_name} {
  with_output_to_variable text {report_net -digits 4 $net_name}
  foreach line [split $text \n] {
    # a range of early and late values gives the late one
    if {[regexp {Total capacitance:\s*(\S+)} $line -> cap]} {
      return [lindex [split $cap -] end]
    }
  }
  return ""
}

# walk one clock's network from its port
set rows {}
set problems {}
foreach clock {clk frx_clk atx_clk} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL"} {
    fail "$clock has no port"
  }
  set pad_net [$bterm getNet]
  set pads {}
  foreach iterm [$pad_net getITerms] {
    lappend pads [$iterm getInst]
  }
  if {[llength $pads] != 1} {
    fail "$clock port reaches [llength $pads] cells, not one pad"
  }
  # queue of {inst level branch}
  set queue [list [list [lindex $pads 0] 0 ungated]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] inst level branch
    set queue [lrange $queue 1 end]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set kind [cell_kind $inst]
    if {$kind eq "gate" && $branch eq "ungated"} {
      set branch $name
    }
    # the output net: pads drive their core side, other cells their output
    set out_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {$kind eq "pad" && [llength [$net getBTerms]] > 0} {
          continue
        }
        set out_net $net
        set out_pin "$name/[[$iterm getMTerm] getName]"
      }
    }
    if {$out_net eq ""} {
      lappend problems "$name ($kind) drives no net"
      continue
    }
    set sinks 0
    set cells 0
    set fanout 0
    foreach iterm [$out_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set load [$iterm getInst]
      set load_kind [cell_kind $load]
      set pin [[$iterm getMTerm] getName]
      if {$load_kind eq "sink" || ($load_kind eq "mux" && $clock eq "clk" && $pin eq "A1")} {
        # registers, macros and, for the core clock, the test-mode input of
        # a receive clock mux end the walk
        incr sinks
      } elseif {$load_kind eq "gate" && $pin ne "CLK"} {
        lappend problems "$name drives the $pin pin of [$load getName]"
      } else {
        incr cells
        lappend queue [list $load [expr {$level + 1}] $branch]
      }
    }
    set net_name [$out_net getName]
    set arrival [rise_arrival $out_pin $clock]
    set power_load [expr {[dict exists $load_power $name] ? [dict get $load_power $name] : ""}]
    set power_idle [expr {[dict exists $idle_power $name] ? [dict get $idle_power $name] : ""}]
    lassign [$inst getLocation] x y
    lappend rows [list $clock $level $kind [[$inst getMaster] getName] $name $branch $fanout $sinks $cells \
      [format %.1f [wire_um $out_net]] [net_capacitance $net_name] $arrival $power_load $power_idle \
      [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]] $net_name]
  }
}

if {[llength $problems] > 0} {
  fail "[llength $problems] problems: [join [lrange $problems 0 9] {; }]"
}

# the list of every cell
set handle [open $::env(REPORT_CELLS) w]
puts $handle [join {clock level kind master instance branch fanout sinks cells wire_um cap_pf arrival_ns load_mw idle_mw x_um y_um net} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

# summary by clock and level
proc sum {values} {
  set total 0.0
  foreach value $values {
    if {$value ne ""} {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

set out [open $::env(REPORT_OUT) w]
puts $out "clock network of [file tail $::env(REPORT_DB)], parasitics $parasitics, libraries [file tail [lindex $::env(REPORT_LIBS) 0]]"
puts $out "arrival: rising source edge at the cell's output, midway between early and late, no derates"
puts $out "power: typical corner, from the idle-power check's cell reports (empty where not given)"
foreach clock {clk frx_clk atx_clk} {
  set mine [lsearch -all -inline -index 0 $rows $clock]
  puts $out "\n$clock: [llength $mine] cells"
  puts $out [format "%5s %5s %-32s %7s %6s %10s %9s %15s %8s %8s" level cells kinds fanout sinks "wire um" "cap pF" "arrival ns" "load mW" "idle mW"]
  set levels [lsort -integer -unique [lmap row $mine {lindex $row 1}]]
  foreach level $levels {
    set here [lsearch -all -inline -index 1 $mine $level]
    set kinds [dict create]
    foreach row $here {
      dict incr kinds "[lindex $row 2]:[string map {sg13g2_ {}} [lindex $row 3]]"
    }
    set kind_text [join [lmap {key value} [dict get $kinds] {format "%s %d" $key $value}] ", "]
    set fanouts [lmap row $here {lindex $row 6}]
    set arrivals [lsort -real [lmap row $here {expr {[lindex $row 11] eq "" ? 0.0 : [lindex $row 11]}}]]
    puts $out [format "%5d %5d %-32s %7.2f %6d %10.1f %9.3f %6.3f to %5.3f %8.3f %8.3f" $level [llength $here] \
      [string range $kind_text 0 31] [expr {[sum $fanouts] / [llength $here]}] [expr {int([sum [lmap row $here {lindex $row 7}]])}] \
      [sum [lmap row $here {lindex $row 9}]] [sum [lmap row $here {lindex $row 10}]] \
      [lindex $arrivals 0] [lindex $arrivals end] \
      [sum [lmap row $here {lindex $row 12}]] [sum [lmap row $here {lindex $row 13}]]]
    if {[string length $kind_text] > 32} {
      puts $out "            $kind_text"
    }
  }
  # totals by kind and by branch
  set kinds [lsort -unique [lmap row $mine {lindex $row 2}]]
  foreach kind $kinds {
    set here [lsearch -all -inline -index 2 $mine $kind]
    puts $out [format "  %-9s %5d cells  wire %9.1f um  cap %8.3f pF  load %7.3f mW  idle %7.3f mW" $kind [llength $here] \
      [sum [lmap row $here {lindex $row 9}]] [sum [lmap row $here {lindex $row 10}]] \
      [sum [lmap row $here {lindex $row 12}]] [sum [lmap row $here {lindex $row 13}]]]
  }
  puts $out [format "  %-9s %5d cells  wire %9.1f um  cap %8.3f pF  load %7.3f mW  idle %7.3f mW" total [llength $mine] \
    [sum [lmap row $mine {lindex $row 9}]] [sum [lmap row $mine {lindex $row 10}]] \
    [sum [lmap row $mine {lindex $row 12}]] [sum [lmap row $mine {lindex $row 13}]]]
  if {$clock eq "clk"} {
    puts $out "  by branch (ungated: ahead of and beside the clock gates; else the first gate behind the pad):"
    set counts [dict create]
    foreach row $mine {
      dict lappend counts [lindex $row 5] $row
    }
    set ordered [lsort -decreasing -real -index 1 [lmap {key value} [dict get $counts] {list $key [sum [lmap row $value {lindex $row 12}]]}]]
    foreach entry [lrange $ordered 0 7] {
      set here [dict get $counts [lindex $entry 0]]
      puts $out [format "    %-40s %5d cells  wire %9.1f um  load %7.3f mW  idle %7.3f mW" [lindex $entry 0] [llength $here] \
        [sum [lmap row $here {lindex $row 9}]] [sum [lmap row $here {lindex $row 12}]] [sum [lmap row $here {lindex $row 13}]]]
    }
    puts $out "    ([dict size $counts] branches)"
  }
}
close $out
puts "CLOCK-REPORT written $::env(REPORT_OUT)"
exit
