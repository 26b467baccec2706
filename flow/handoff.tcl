source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set_layers_and_wires

# constraints of the functional mode, with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
time_built_clocks

# extracted wires
# The port nets end on the pads' own pins and carry no wire of their own.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $out/$::env(FLOW_TOP)_$corner.spef
read_spef $out/$::env(FLOW_TOP)_$corner.spef

# the chip as one cell at this corner
write_timing_model -library_name $::env(FLOW_TOP)_$corner $out/$::env(FLOW_TOP)_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(FLOW_TOP).lef
  write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*} $out/$::env(FLOW_TOP).v
  write_sdc $out/$::env(FLOW_TOP).sdc
}
puts "handoff $corner written"
