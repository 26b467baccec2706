source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

read_corner_libraries
read_db $::env(ECO_BASE).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets
set reports $::env(ECO_REPORTS)
set block [ord::get_db_block]

# cells before the patch, by name and master
proc cell_masters {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $cells]
}
set cells_before [cell_masters $block]

# the patch, then the touched nets lose their wires and are routed again
global_route -start_incremental
source $::env(ECO_PLAN)
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name after the patch"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -guide_file $reports/eco_guides.txt
if {[cell_masters $block] ne $cells_before} {
  error "eco: a cell was added, removed, moved, resized or given another master"
}

# length, load and worst slew of each touched net at the slow corner
proc report_eco_nets {names file} {
  set handle [open $file w]
  puts $handle "net\tdriver\tloads\tpin_cap_pf\twire_cap_pf\tworst_slew_ns"
  foreach name $names {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set slew 0.0
    foreach pin [concat $driver $loads] {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    puts $handle [format "%s\t%s\t%d\t%.4f\t%.4f\t%.3f" [get_full_name $net] [get_full_name $driver] [llength $loads] \
      [get_property $net pin_capacitance] [get_property $net wire_capacitance] $slew]
  }
  close $handle
}

# every touched net against the limits before detailed routing
estimate_parasitics -global_routing
report_wire_length -net $eco_nets -global_route -file $reports/eco_length_global.txt
report_eco_nets $eco_nets $reports/eco_nets_global.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_global.txt
report_checks -path_delay max -group_path_count 5 -through [get_nets $eco_nets] -format full_clock_expanded \
  > $reports/eco_paths_global.txt

# no diode can be added, so antennas are cured by changes of layer alone
detailed_route -output_drc $reports/eco_droute_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -verbose 1 {*}$::env(ECO_ROUTE_ARGS)

if {[cell_masters $block] ne $cells_before} {
  error "eco: detailed routing added, removed, moved or resized a cell"
}
report_wire_length -net $eco_nets -detailed_route -file $reports/eco_length_routed.txt
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
report_eco_nets $eco_nets $reports/eco_nets_routed.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits_routed.txt
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
set handle [open $reports/eco_checks.txt w]
puts $handle "antenna violations $antenna_count"
close $handle

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*} $::env(ECO_OUT).v
exit
