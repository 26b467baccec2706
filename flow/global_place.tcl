source $::env(FLOW_DIR)/setup.tcl

read_libraries
read_db $::env(FLOW_IN).odb
read_sdc $::env(FLOW_SDC)
set_layers_and_wires
keep_pad_nets

# room left for the tree, repair, hold buffers, decap and spares
global_placement -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
exit
