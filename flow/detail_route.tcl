source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

read_corner_libraries
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets
set reports $::env(FLOW_REPORTS)

# Decap and fill go into the gaps before routing, because decap cells placed
# after it break Metal1 spacing (M1.b) against the wires. The filler only
# closes gaps that are too narrow for decap.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $reports/droute_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

check_placement -verbose
set antenna_count [check_antennas -report_file $reports/droute_antenna.rpt]
set handle [open $reports/droute_checks.txt w]
puts $handle "antenna violations $antenna_count"
close $handle

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*} $::env(FLOW_OUT).v
exit
