source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets

# Placement and repair would strip the trees' upper levels and buffer the
# nets again as chains, so the tree buffers are held.
source $::env(FLOW_DIR)/fanout_trees.tcl
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells $tree_cells]

estimate_parasitics -placement
time_forwarded_clocks
global_placement -incremental -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Spares go in after global placement, which would pull them off their
# tiles, and before legalization, which makes room for them.
source $::env(FLOW_DIR)/spares.tcl

# Repair may add repeaters on the trees' long wires, but keeps their buffers.
unset_dont_touch [get_nets $tree_nets]
estimate_parasitics -placement
repair_design

# Cells that the global placement leaves on a macro or its keep-out land up to
# 300 um away once legal, so timing is repaired on legal places.
set_placement_padding -global -left 1 -right 1
detailed_placement
source $::env(FLOW_DIR)/transmit_ports.tcl
estimate_parasitics -placement
repair_timing -setup

global_connect
write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
