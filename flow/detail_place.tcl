source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
time_forwarded_clocks
set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/placed_setup.rpt
report_worst_slack -max > $reports/placed_slack.rpt
report_tns >> $reports/placed_slack.rpt
report_design_area >> $reports/placed_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/placed_electrical.rpt

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner} $::env(FLOW_OUT).v
exit
