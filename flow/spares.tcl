# spare groups
# The core is cut into 10 x 10 tiles with a group near the centre of each, on
# the nearest free row where the centre falls on a macro or its keep-out.
# Inputs are tied low and outputs left open. The logic cells are held against
# repair, the flip-flop is not, because the tree builder stops on a held
# register. Its clock is tied low, so it is no clock sink.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tiles 10
set tile [expr {([$core xMax] - [$core xMin]) / $tiles}]
set spare_cells {
  flop sg13g2_dfrbp_1
  mux sg13g2_mux2_1
  nand sg13g2_nand2_1
  nor sg13g2_nor2_1
  aoi sg13g2_a21oi_1
}
set tie_master [$db findMaster sg13g2_tielo]

# The Liberty fanout limit of 8 takes two ties a group: one for the
# flip-flop and the multiplexer, one for the gates.
set tie_of {flop 0 mux 0 nand 1 nor 1 aoi 1}

set group_width [expr {2 * [$tie_master getWidth]}]
foreach {role master} $spare_cells {
  set group_width [expr {$group_width + [[$db findMaster $master] getWidth]}]
}

# blocked spans: placement blockages, macros and fences
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free stretches of each row
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {$y1 >= [$box yMax] || $y2 <= [$box yMin]} {
      continue
    }
    set remaining {}
    foreach span $free {
      lassign $span a b
      if {$x2 <= $a || $x1 >= $b} {
        lappend remaining $span
        continue
      }
      if {$x1 > $a} {
        lappend remaining [list $a $x1]
      }
      if {$x2 < $b} {
        lappend remaining [list $x2 $b]
      }
    }
    set free $remaining
  }
  foreach span $free {
    lappend stretches [list {*}$span [$box yMin] [$box yMax] [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  }
}

proc nearest_stretch {stretches centre_x centre_y width} {
  set best {}
  foreach stretch $stretches index [lsearch -all $stretches *] {
    lassign $stretch a b y1 y2 origin step orient
    if {$b - $a < $width} {
      continue
    }
    set x [expr {min(max($centre_x - $width / 2.0, $a), $b - $width)}]
    set x [expr {$origin + int(ceil(($x - $origin) / double($step))) * $step}]
    # a group pressed against the stretch's right end snaps down onto a site
    if {$x + $width > $b} {
      set x [expr {$origin + int(floor(($b - $width - $origin) / double($step))) * $step}]
    }
    if {$x < $a} {
      continue
    }
    set distance [expr {abs($x + $width / 2.0 - $centre_x) + abs(($y1 + $y2) / 2.0 - $centre_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $x $y1 $orient $index]
    }
  }
  return $best
}

# Tiles nearest a free row take their place first. A group moved further
# then goes beside them, never on top, where two tiles share a nearest row
# (the spine tiles and the rows next to it).
set centres {}
for {set column 0} {$column < $tiles} {incr column} {
  for {set line 0} {$line < $tiles} {incr line} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile}]
    set centre_y [expr {[$core yMin] + ($line + 0.5) * $tile}]
    set on_row 0
    foreach stretch $stretches {
      lassign $stretch a b y1 y2
      if {$centre_x >= $a && $centre_x <= $b && $centre_y >= $y1 && $centre_y < $y2} {
        set on_row 1
      }
    }
    set first [nearest_stretch $stretches $centre_x $centre_y $group_width]
    if {$first eq {}} {
      error "spares: no free row for tile $column $line"
    }
    lappend centres [list $column $line $centre_x $centre_y $on_row [lindex $first 0]]
  }
}
set centres [lsort -real -index 5 $centres]

set gap [expr {10 * [$block getDefUnits]}]
set moved 0
set report {}
foreach centre $centres {
  lassign $centre column line centre_x centre_y on_row
  set best [nearest_stretch $stretches $centre_x $centre_y $group_width]
  if {$best eq {}} {
    error "spares: no free row for tile $column $line"
  }
  if {!$on_row} {
    incr moved
  }
  lassign $best distance x y orient index

  # the group's span and a gap either side are taken from its row
  lassign [lindex $stretches $index] a b
  set taken {}
  if {$x - $gap > $a} {
    lappend taken [lreplace [lindex $stretches $index] 1 1 [expr {$x - $gap}]]
  }
  if {$x + $group_width + $gap < $b} {
    lappend taken [lreplace [lindex $stretches $index] 0 0 [expr {$x + $group_width + $gap}]]
  }
  set stretches [lreplace $stretches $index $index {*}$taken]

  set tag "x${column}_y$line"
  set ties {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block $tie_master "spare_${tag}_tie_$index"]
    set net [odb::dbNet_create $block "spare_${tag}_low_$index"]
    [$tie findITerm L_LO] connect $net
    lappend ties $net
    $tie setLocation $x $y
    $tie setOrient $orient
    $tie setPlacementStatus PLACED
    set x [expr {$x + [$tie_master getWidth]}]
  }
  foreach {role master_name} $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${tag}_$role"]
    set net [lindex $ties [dict get $tie_of $role]]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [$master getWidth]}]
  }
  lappend report [format "spare_%s: %.2f %.2f, %.2f um from the tile centre" $tag \
    [expr {[lindex $best 1] / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] \
    [expr {$distance / double([$block getDefUnits])}]]
}
set report [lsort -dictionary $report]
lappend report [format "spare groups: %d, %d moved off a macro or keep-out, %d cells" \
  [expr {$tiles * $tiles}] $moved [expr {$tiles * $tiles * [llength $spare_cells] / 2}]]
set handle [open $::env(FLOW_REPORTS)/spare_groups.txt w]
puts $handle [join $report \n]
close $handle
puts [lindex $report end]
