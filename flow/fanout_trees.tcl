set block [ord::get_db_block]
set db [ord::get_db]

# groups of at most eight loads, split in halves across the longer side
proc split_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

# A buffer is sized by the span of the group that it drives, since the wire
# to far loads outweighs their pins.
proc tree_buffer {db group} {
  set xs [lmap load $group {lindex $load 1}]
  set ys [lmap load $group {lindex $load 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDefUnits])}]
  foreach {limit master} {100 sg13g2_buf_2 300 sg13g2_buf_4 700 sg13g2_buf_8} {
    if {$span < $limit} {
      return [$db findMaster $master]
    }
  }
  return [$db findMaster sg13g2_buf_16]
}

# one buffer a group, level by level up to a single buffer behind the driver
proc build_tree {block db root prefix} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set sinks [llength $loads]
  set levels 0
  set buffers 0
  set nets [list [$root getName]]
  set cells {}
  while {[llength $loads] > 1} {
    incr levels
    set next {}
    foreach group [split_groups $loads] {
      set net [odb::dbNet_create $block "${prefix}_net_${levels}_$buffers"]
      set buffer [odb::dbInst_create $block [tree_buffer $db $group] "${prefix}_buffer_${levels}_$buffers"]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm X] connect $net
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      lappend nets [$net getName]
      lappend cells [$buffer getName]
      incr buffers
    }
    set loads $next
  }
  foreach load $loads {
    [lindex $load 0] connect $root
  }
  lappend ::tree_nets {*}$nets
  lappend ::tree_cells {*}$cells
  return [format "%s: %d buffers in %d levels to %d loads" [$root getName] $buffers $levels $sinks]
}

# scan enable from its pad
set scan_en {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[[$iterm getInst] isPad]} {
    set scan_en [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$scan_en eq {} || $scan_en eq "NULL"} {
  error "fanout: no scan_en net"
}
set tree_nets {}
set tree_cells {}
set report [list "scan_en [build_tree $block $db $scan_en scan_en_tree]"]

# Resets, down to a few dozen flip-flops, and other wide nets get the same
# tree, because repair alone strings their buffers in long chains across the
# die. Clock nets wait for the tree builder, and tie nets for repair.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set loads 0
  set resets 0
  set skip 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] || ([$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]])} {
      set skip 1
      break
    }
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        incr resets
      }
    }
  }
  if {!$skip && ($loads > 200 || $resets >= 16)} {
    lappend wide_nets $net
  }
}
set index 0
foreach net $wide_nets {
  lappend report [build_tree $block $db $net "fanout_tree_$index"]
  incr index
}
global_connect

puts [join $report \n]
set handle [open $::env(FLOW_REPORTS)/fanout_trees.txt w]
puts $handle [join $report \n]
close $handle
