source $::env(FLOW_DIR)/setup.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLAN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a port pin on the bond edge of a pad, where the package meets it
proc pin_on_pad {bterm inst terminal layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set transform [$inst getTransform]
  set smallest {}
  foreach mpin [[[$inst getMaster] findMTerm $terminal] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne $layer_name} {
        continue
      }
      set rect [$geometry getBox]
      $transform apply $rect
      set area [expr {double([$rect dx]) * [$rect dy]}]
      if {$smallest eq {} || $area < [lindex $smallest 0]} {
        set smallest [list $area [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  if {$smallest eq {}} {
    error "floorplan: no $layer_name shape on [$inst getName]/$terminal"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}[lrange $smallest 1 end]
  $pin setPlacementStatus FIRM
}

# supplies, joined before the pad ring abuts
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# die, core and rows
initialize_floorplan -die_area $fp_die -core_area $fp_core -site CoreSite
make_tracks

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $fp_io_offset

set used_pads {}
set port_pads {}
foreach entry $fp_pads {
  lassign $entry row location kind name master
  set pad {}
  if {$kind eq "signal"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "floorplan: no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
        set pad [$iterm getInst]
      }
    }
  } else {
    set candidates {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [lsearch -exact $used_pads [$inst getName]] < 0} {
        lappend candidates [$inst getName]
      }
    }
    set candidates [lsort -dictionary $candidates]
    if {[llength $candidates] > 0} {
      set pad [$block findInst [lindex $candidates 0]]
    }
  }
  if {$pad eq {}} {
    error "floorplan: no pad cell for $name"
  }
  lappend used_pads [$pad getName]
  place_pad -row $row -location $location [$pad getName]
  if {$kind eq "signal"} {
    lappend port_pads $bterm $pad
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPad] && [string match sg13g2_IOPad* [[$inst getMaster] getName]] \
      && [lsearch -exact $used_pads [$inst getName]] < 0} {
    error "floorplan: pad [$inst getName] is not in the pad order"
  }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment

# signal ports stay on Metal5, the top signal layer
# A port pin lies on its pad's own pin, so its net needs no wire, and the
# routers leave it alone as a special net.
foreach {bterm pad} $port_pads {
  pin_on_pad $bterm $pad pad Metal5
  [$bterm getNet] setSpecial
}
remove_io_rows

# macros by band, found by master and instance path
foreach entry $fp_macros {
  lassign $entry direction bank pattern x y orient
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern [[$inst getMaster] getName]] \
        && [regexp "(^|\[^a-z\])${direction}(\[^a-z\]|$)" $name] \
        && [regexp "(^|\[^a-z\])${bank}(\[^a-z0-9\]|$)" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $direction $bank"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-6s %-4s %s at %.3f %.3f %s" $direction $bank [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# keep-outs: rows cut by the side halo, and the pin side held clear by a blockage
cut_rows -halo_width_x $fp_halo_side -halo_width_y $fp_halo_side
set pin_extra [expr {round(($fp_halo_pin - $fp_halo_side) * $dbu)}]
set side [expr {round($fp_halo_side * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $side}]
  set x2 [expr {[$box xMax] + $side}]
  if {[$inst getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] - $side}]
    set y1 [expr {$y2 - $pin_extra}]
  } else {
    set y1 [expr {[$box yMax] + $side}]
    set y2 [expr {$y1 + $pin_extra}]
  }
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# The gaps between neighbouring macros of a row are closed to the upright
# layers, so that signals cross between bands only through the openings.
set tech [[ord::get_db] getTech]
set macros [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : [continue]}}]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap <= 2 * $side && $high > $low} {
      foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$a xMax] $low [$b xMin] $high
      }
    }
  }
}

# scan flip-flops go in before the clusters and the grid
source $::env(FLOW_DIR)/scan_swap.tcl

# The launch and divider registers of each transmit port, with the gates
# between them and the pads, are fenced into the opening beside its pads so
# that data and forwarded clock leave from one cluster.
proc cluster_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isPad]} {
      continue
    }
    lappend cells $inst
    if {[[$inst getMaster] isSequential] || $depth == 0} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend cells {*}[cluster_cells [$input getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}
foreach entry $fp_clusters {
  lassign $entry port x1 y1 x2 y2
  set region [odb::dbRegion_create $block "${port}_launch"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region "${port}_launch"]
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match "${port}_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] isPad]} {
        lappend members {*}[cluster_cells [[[$iterm getInst] findITerm c2p] getNet] 3]
      }
    }
  }
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts "floorplan: [llength [lsort -unique $members]] cells of $port in their launch cluster"
}

# west opening, for wires only
odb::dbBlockage_create $block {*}[lmap value $fp_west_opening {expr {round($value * $dbu)}}]

# root cluster
# The registers that the clock pad's net drives, outside the ports' own
# clusters, go into the region beside the root gates.
set region [odb::dbRegion_create $block root_cluster]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}[lmap value $fp_root_cluster {expr {round($value * $dbu)}}]
set group [odb::dbGroup_create $region root_cluster]
set members 0
foreach iterm [[[[$block findInst pad_clk] findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [string match *lgcp* [[$inst getMaster] getName]]
      || [regexp {^core\.(frx|atx)_ingress\.|^core\.(ftx|arx)_egress\.} [$inst getName]]} {
    continue
  }
  $group addInst $inst
  incr members
}
if {$members == 0} {
  error "floorplan: no ungated registers for the root cluster"
}
puts "floorplan: $members ungated registers in the root cluster"

# supply ports on the bond edge of each supply pad
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_IOPad(IO)?(Vdd|Vss)$} $master -> io rail]} {
    continue
  }
  set net_name [string toupper "${io}${rail}"]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net_name] $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {[string match *DD $net_name] ? "POWER" : "GROUND"}]
    $bterm setSpecial
  }
  pin_on_pad $bterm $inst [string tolower $net_name] TopMetal2
}

source $::env(FLOW_DIR)/pdn.tcl

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
report_design_area
exit
