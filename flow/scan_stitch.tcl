source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb

set block [ord::get_db_block]
set db [ord::get_db]

proc pad_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[$pad isPad]} {
      return [$pad findITerm $pin]
    }
  }
  error "scan: no pad on $port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock roots of a net, through buffers, inverters, gates and muxes, with the inversion count
proc clock_roots {net} {
  global clock_memo
  set key [$net getName]
  if {[info exists clock_memo($key)]} {
    return $clock_memo($key)
  }
  set clock_memo($key) {{} 0}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    set result [list [list [$net getName]] 0]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    set invert 0
    if {[$inst isPad]} {
      set pad_net [[$inst findITerm pad] getNet]
      set result [list [list [$pad_net getName]] 0]
    } else {
      switch -glob $master {
        sg13g2_inv_* {set inputs {A}; set invert 1}
        sg13g2_buf_* {set inputs {A}}
        sg13g2_*lgcp_* {set inputs {CLK}}
        sg13g2_mux2_* {set inputs {A0 A1}}
        default {set inputs {}}
      }
      if {$inputs eq {}} {
        set result [list [list [$inst getName]] 0]
      } else {
        set roots {}
        set count 0
        foreach pin $inputs {
          set in_net [[$inst findITerm $pin] getNet]
          if {$in_net eq "NULL"} {
            continue
          }
          lassign [clock_roots $in_net] in_roots in_count
          lappend roots {*}$in_roots
          set count [expr {max($count, $in_count)}]
        }
        set result [list [lsort -unique $roots] [expr {$count + $invert}]]
      }
    }
  }
  set clock_memo($key) $result
  return $result
}

# scan flip-flops with their domain, edge and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [clock_roots $clock_net] roots inversions
  lassign [centre $inst] x y
  dict set flops [$inst getName] [list $x $y [join $roots +] [expr {$inversions % 2}]]
}

# first stages of synchronizers: by name, or fed by a pad, a tie or a flip-flop of another domain
proc first_stage {block inst flops} {
  set name [$inst getName]
  if {[regexp -nocase {sync} $name] || [regexp {(^|[./])stage\\?\[0\\?\]} $name]} {
    return 1
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 0
  }
  foreach iterm [$d_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver isPad] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
      return 1
    }
    set driver_name [$driver getName]
    if {[dict exists $flops $driver_name]
        && [lindex [dict get $flops $driver_name] 2] ne [lindex [dict get $flops $name] 2]} {
      return 1
    }
  }
  return 0
}

# four regions of equal count: halves by x, then each half by y
set by_x [lsort -integer -index 1 [lmap {name info} $flops {list $name [lindex $info 0]}]]
set half [expr {[llength $by_x] / 2}]
set regions {}
foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  set by_y [lsort -integer -index 1 [lmap item $part {list [lindex $item 0] [lindex [dict get $flops [lindex $item 0]] 1]}]]
  set quarter [expr {[llength $by_y] / 2}]
  lappend regions [lmap item [lrange $by_y 0 [expr {$quarter - 1}]] {lindex $item 0}]
  lappend regions [lmap item [lrange $by_y $quarter end] {lindex $item 0}]
}

# each chain takes the region nearest its pads
set pads {}
foreach chain {0 1 2 3} {
  set scan_in [pad_net $block "scan_in\[$chain\]" p2c]
  set scan_out [pad_net $block "scan_out\[$chain\]" c2p]
  lassign [centre [$scan_in getInst]] x_in y_in
  lassign [centre [$scan_out getInst]] x_out y_out
  lappend pads [list $scan_in $scan_out [expr {($x_in + $x_out) / 2}] [expr {($y_in + $y_out) / 2}] $x_in $y_in]
}
set region_centres {}
foreach region $regions {
  set sum_x 0
  set sum_y 0
  foreach name $region {
    lassign [dict get $flops $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend region_centres [list [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]]
}
set best {}
foreach order {
  {0 1 2 3} {0 1 3 2} {0 2 1 3} {0 2 3 1} {0 3 1 2} {0 3 2 1} {1 0 2 3} {1 0 3 2} {1 2 0 3} {1 2 3 0} {1 3 0 2} {1 3 2 0}
  {2 0 1 3} {2 0 3 1} {2 1 0 3} {2 1 3 0} {2 3 0 1} {2 3 1 0} {3 0 1 2} {3 0 2 1} {3 1 0 2} {3 1 2 0} {3 2 0 1} {3 2 1 0}
} {
  set cost 0.0
  foreach chain {0 1 2 3} region $order {
    lassign [lindex $pads $chain] - - px py
    lassign [lindex $region_centres $region] rx ry
    set cost [expr {$cost + hypot($px - $rx, $py - $ry)}]
  }
  if {$best eq {} || $cost < [lindex $best 0]} {
    set best [list $cost $order]
  }
}

# order inside a region: falling-edge flip-flops first, one domain after the other, each a serpentine
# in strips, the largest domain last and ending next to the scan-out pad
set strip [expr {40 * [$block getDefUnits]}]
proc serpentine {names flops strip x_start y_start} {
  set keyed {}
  foreach name $names {
    lassign [dict get $flops $name] x y
    set band [expr {abs($y - $y_start) / $strip}]
    set along [expr {abs($x - $x_start)}]
    lappend keyed [list $name $band [expr {($band % 2) ? -$along : $along}]]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
set report {}
foreach chain {0 1 2 3} region [lindex $best 1] {
  lassign [lindex $pads $chain] scan_in scan_out - - x_in y_in
  set names [lindex $regions $region]
  lassign [centre [$scan_out getInst]] x_out y_out
  set groups {}
  foreach name $names {
    lassign [dict get $flops $name] - - domain edge
    dict lappend groups [list [expr {1 - $edge}] $domain] $name
  }
  set keys [lsort -index 0 [dict keys $groups]]
  set largest {}
  foreach key $keys {
    if {[lindex $key 0] == 1 && ($largest eq {} || [llength [dict get $groups $key]] > [llength [dict get $groups $largest]])} {
      set largest $key
    }
  }
  set ordered {}
  foreach key $keys {
    if {$key ne $largest} {
      lappend ordered {*}[serpentine [dict get $groups $key] $flops $strip $x_in $y_in]
    }
  }
  if {$largest ne {}} {
    lappend ordered {*}[lreverse [serpentine [dict get $groups $largest] $flops $strip $x_out $y_out]]
  }

  # the chain never ends on a synchronizer's first stage, nor on a launch register of a transmit port
  for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
    set inst [$block findInst [lindex $ordered $index]]
    if {![first_stage $block $inst $flops] && [$inst getGroup] eq "NULL"} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain has only first stages"
  }
  set last [lindex $ordered $index]
  set ordered [concat [lreplace $ordered $index $index] [list $last]]

  # stitch, with a lockup latch where the clock domain changes
  set source_net [$scan_in getNet]
  if {$source_net eq "NULL"} {
    set source_net [odb::dbNet_create $block "scan_in_core_$chain"]
    $scan_in connect $source_net
  }
  set previous {}
  foreach name $ordered {
    set inst [$block findInst $name]
    set info [dict get $flops $name]
    if {$previous ne {}} {
      set previous_info [dict get $flops $previous]
      set falling_to_rising [expr {[lindex $previous_info 3] && ![lindex $info 3]}]
      if {[lindex $previous_info 2] ne [lindex $info 2] && !$falling_to_rising} {
        # Instances and nets take different names, because the sign-off
        # netlist reader refuses a name that is both.
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_latch_${chain}_$lockups"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
        set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
        set latch_net [odb::dbNet_create $block "scan_lockup_q_${chain}_$lockups"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[[$block findInst $previous] findITerm CLK] getNet]
        [$latch findITerm D] connect $source_net
        [$latch findITerm Q] connect $latch_net
        set location [[$block findInst $previous] getLocation]
        foreach cell [list $latch $tie] {
          $cell setLocation [lindex $location 0] [lindex $location 1]
          $cell setPlacementStatus PLACED
        }
        set source_net $latch_net
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $source_net
    set q [$inst findITerm Q]
    set source_net [$q getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_q_$name"]
      $q connect $source_net
    }
    set previous $name
  }

  # the scan-out pad leaves its tie for the last flip-flop
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $source_net
  lappend report [format "chain %d: %d flip-flops, region %d, first %s, last %s" $chain [llength $ordered] $region \
    [lindex $ordered 0] $last]
}

global_connect

set lengths [lmap line $report {lindex $line 2}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
lappend report [format "lockup latches: %d" $lockups]
lappend report [format "imbalance: %.2f %%" [expr {100.0 * ($longest - $shortest) / $longest}]]
set handle [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
