source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/transmit_leaves.tcl

read_corner_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets
set reports $::env(FLOW_REPORTS)

# tree
# Liberty limits every pin to a fanout of 8, clock nets included.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 -apply_ndr none
report_cts -out_file $reports/cts_tree.rpt

# transmit leaves
# The forwarded clocks are timed as if the toggle and launch registers of a
# port were clocked together, so each port's 22 registers are taken off the
# leaves that the builder gave them and hung under one buffer of their own.
set leaves [list [hang_transmit_cluster ftx] [hang_transmit_cluster arx]]
set handle [open $reports/cts_transmit_leaves.txt w]
puts $handle [join $leaves \n]
close $handle
puts [join $leaves \n]
set_placement_padding -global -left 1 -right 1
detailed_placement

# timing on the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
time_built_clocks
leave_transmit_ports
report_worst_slack -max > $reports/cts_before_repair.rpt
report_worst_slack -min >> $reports/cts_before_repair.rpt
report_tns >> $reports/cts_before_repair.rpt

# Hold into the SRAMs needs a margin of 0.1 ns, which repair takes for every end.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
repair_test_hold -placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
time_built_clocks
leave_transmit_ports
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt
report_design_area >> $reports/cts_slack.rpt
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/cts_electrical.rpt

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner} $::env(FLOW_OUT).v
exit
