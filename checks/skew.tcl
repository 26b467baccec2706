set build $::env(SKEW_BUILD)
set domains {clk frx_clk atx_clk}

proc fail {text} {
  puts "CHECK-SKEW FAIL $text"
  exit 1
}

# extraction
# The port nets meet their pads through overlapping pins and carry no metal,
# so extraction would take them for opens. They are dropped from this
# session's copy only, and the timing sessions leave them without parasitics.
if {$::env(SKEW_STEP) eq "extract"} {
  read_db $::env(FINAL_ODB)
  set dropped {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] == 0 || [$net getWire] ne "NULL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![string match PAD* [[[[lindex $pins 0] getInst] getMaster] getType]]} {
      fail "port net [$net getName] has no wire and reaches more than its pad"
    }
    lappend dropped $net
  }
  foreach net $dropped {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  extract_parasitics -ext_model_file $::env(SKEW_RULES)
  write_spef $build/final.spef
  puts "extracted with [llength $dropped] port nets left out"
  exit
}

# summary of the corners
if {$::env(SKEW_STEP) eq "summary"} {
  set limit $::env(SKEW_LIMIT)
  set lines {}
  set worst 0.0
  set misses {}
  foreach corner $::env(SKEW_CORNERS) {
    set file $build/spread_$corner.txt
    if {![file exists $file]} {
      fail "no result for the $corner corner"
    }
    set handle [open $file]
    set rows [split [string trim [read $handle]] \n]
    close $handle
    foreach clock $domains {
      set row [lsearch -inline -index 0 $rows $clock]
      if {[llength $row] != 7} {
        fail "the $corner corner has no figures for $clock"
      }
      lassign $row name both rise fall count early late
      lappend lines [format "%-8s %-6s %6.3f %6.3f %6.3f %6d   %5.3f to %5.3f" $clock $corner $both $rise $fall $count $early $late]
      if {$both > $worst} {
        set worst $both
      }
      if {$both > $limit} {
        lappend misses "$clock $corner [format %.3f $both]"
      }
    }
  }
  set lines [linsert $lines 0 "domain   corner   both   rise   fall  sinks   latency (ns)"]
  set handle [open $build/skew.rpt a]
  puts $handle "\nspread of clock arrival (ns)"
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
  if {[llength $misses] > 0} {
    fail "spread over $limit ns: [join $misses {, }] (worst [format %.3f $worst] ns)"
  }
  puts "CHECK-SKEW PASS worst spread [format %.3f $worst] ns within $limit ns, 3 domains at [llength $::env(SKEW_CORNERS)] corners"
  exit
}

# timing at one corner
set corner $::env(SKEW_CORNER)
foreach lib $::env(SKEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [get_clocks $domains]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Each sink is timed from the source edge that triggers it, so a register
# behind the tree's inverter counts from the falling edge of the clock.
proc late_arrival {pin clock edge} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set head [format "(%s %s) " $clock [expr {$edge eq "rise" ? "^" : "v"}]]
  set found {}
  foreach line [split $text \n] {
    if {[string first $head $line] == 0 && [scan [string range $line [string length $head] end] "r %s f %s" rise fall] == 2} {
      foreach value [list $rise $fall] {
        if {![string match ---* $value]} {
          lappend found [lindex [split $value :] 1]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    fail "[get_full_name $pin]: [llength $found] arrivals from the $edge edge of $clock"
  }
  return [lindex $found 0]
}

set report $build/skew_$corner.rpt
set handle [open $report w]
puts $handle "clock arrival at the register and macro clock pins, late, func mode, $corner corner, no derates"
puts $handle "wires extracted with [file tail $::env(SKEW_RULES)], whose one model serves every corner"
set results {}
set counted {}
foreach clock $domains {
  set object [lindex [get_clocks $clock] 0]
  lassign [$object waveform] rise_time fall_time
  set offset [dict create rise [sta::time_sta_ui $rise_time] fall [sta::time_sta_ui $fall_time]]
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set arrival [late_arrival $pin $clock $edge]
      # The register lists ignore case analysis, so a pin that the clock
      # reaches only through a deselected mux input has no arrival from it.
      if {$arrival eq ""} {
        continue
      }
      set latency [expr {$arrival - [dict get $offset $edge]}]
      lappend sinks [list $name $edge $latency]
      dict set counted $name 1
    }
  }
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register at the $corner corner"
  }
  set figures [list $clock]
  foreach group {both rise fall} {
    set chosen [expr {$group eq "both" ? $sinks : [lsearch -all -inline -index 1 $sinks $group]}]
    if {[llength $chosen] == 0} {
      lappend figures 0.0
      puts $handle [format "\n%s, %s edge: no sinks" $clock $group]
      continue
    }
    set sorted [lsort -real -index 2 $chosen]
    set early [lindex $sorted 0 2]
    set late [lindex $sorted end 2]
    lappend figures [format %.4f [expr {$late - $early}]]
    puts $handle [format "\n%s, %s: %d sinks, %.3f to %.3f ns, spread %.3f ns" $clock \
      [expr {$group eq "both" ? "both edges" : "$group edge"}] [llength $sorted] $early $late [expr {$late - $early}]]
    foreach {label part} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
      foreach sink $part {
        puts $handle [format "  %-8s %7.3f  %-4s %s" $label [lindex $sink 2] [lindex $sink 1] [lindex $sink 0]]
      }
    }
    if {$group eq "both"} {
      set range [list [llength $sorted] [format %.4f $early] [format %.4f $late]]
    }
  }
  lappend results [concat $figures $range]
}

# clock pins that no domain reaches
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $counted [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $handle "\nregister clock pins outside the three domains: [llength $unclocked]"
foreach name [lrange [lsort $unclocked] 0 19] {
  puts $handle "  $name"
}
close $handle

set handle [open $build/spread_$corner.txt w]
puts $handle [join $results \n]
close $handle
set handle [open $build/skew.rpt a]
set text [open $report]
puts $handle [read $text]
close $text
close $handle
puts [join $results \n]
exit
