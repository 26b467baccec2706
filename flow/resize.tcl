source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets

source $::env(FLOW_DIR)/fanout_trees.tcl

# the stitched chains and the fanout trees move the placement little, so one timing-driven pass follows
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
