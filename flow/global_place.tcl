source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets

# root gates
# The rx, tx and cfg root gates stand in a column beside the clock root, at
# the east end of the spine, on the seam between its two macro rows.
source $::env(FLOW_PLAN)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^core\.(rx|tx|cfg)_root_gate\.} [$inst getName]] && [string match *lgcp* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] ni {0 3}} {
  error "root gates: [llength $root_gates] found, not 3"
}
if {[llength $root_gates] == 3} {
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set east 0
  set upper_edge [$core yMax]
  set lower_edge [$core yMin]
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > $middle + 50 * $dbu || [$box yMax] < $middle - 50 * $dbu} {
      continue
    }
    set east [expr {max($east, [$box xMax])}]
    if {[$box yMin] >= $middle} {
      set upper_edge [expr {min($upper_edge, [$box yMin])}]
    } else {
      set lower_edge [expr {max($lower_edge, [$box yMax])}]
    }
  }
  if {$east == 0} {
    error "root gates: no spine macro at the core's middle"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set seam [expr {($upper_edge + $lower_edge) / 2}]
  set x [expr {(($east + round(2 * $fp_halo_side * $dbu) - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  set y [expr {(($seam - [$core yMin]) / $row_height - 1) * $row_height + [$core yMin]}]
  foreach name [lsort [lmap inst $root_gates {$inst getName}]] {
    set inst [$block findInst $name]
    set rows [lmap row [$block getRows] {expr {[lindex [$row getOrigin] 1] == $y ? $row : [continue]}}]
    if {[llength $rows] == 0} {
      error "root gates: no row at [expr {double($y) / $dbu}] um"
    }
    $inst setOrient [[lindex $rows 0] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "root gate %s at %.2f %.2f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr y $row_height
  }
}

# room left for the tree, repair, hold buffers, decap and spares
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
