source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

read_corner_libraries
read_db $::env(FLOW_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets
set reports $::env(FLOW_REPORTS)

# capacity
# Larger cuts (0.65 on Metal2, 0.5 on Metal3) overflowed at the east end of
# the spine, where the clock root, the atx lane gates and the traffic
# between the directions meet. Smaller cuts still left one edge over by a
# track in runs R4 to R7, each time at another place (the root cluster's
# corner, the spine's east opening, beside a macro of the transmit band),
# while the whole chip fills a tenth of its tracks. The router therefore
# keeps the whole capacity of every layer.
set_global_routing_layer_adjustment Metal2-Metal5 0.0

# The router finishes even with overflow, so the make rule fails the stage
# on the last route's overflow.
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
time_built_clocks
leave_transmit_ports
report_worst_slack -max > $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt
report_tns >> $reports/groute_before_repair.rpt
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
repair_test_hold -global_routing
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $reports/groute_congestion.rpt -verbose

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $reports/groute_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
time_built_clocks
leave_transmit_ports
report_worst_slack -max > $reports/groute_slack.rpt
report_worst_slack -min >> $reports/groute_slack.rpt
report_tns >> $reports/groute_slack.rpt
report_design_area >> $reports/groute_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/groute_electrical.rpt

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
