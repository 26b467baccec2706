source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

set out $::env(HANDOFF_OUT)
set top $::env(FLOW_TOP)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set_layers_and_wires

if {$corner eq "common"} {

  # abstract and netlist
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_*} $out/$top.v

  # constraints of each mode, as sign-off reads them
  foreach mode $::env(HANDOFF_MODES) {
    set_mode $mode
    read_sdc [file join $::env(HANDOFF_SDC_DIR) $mode.sdc]
    write_sdc -no_timestamp $out/${top}_$mode.sdc
  }

} else {

  # extracted wires
  # The port nets end on the pads' own pins and carry no wire of their own.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  write_spef $out/${top}_$corner.spef
  read_spef $out/${top}_$corner.spef

  # functional constraints with the built tree
  # The forwarded clocks get their source latency from this corner, and it
  # depends on the board driver of clk, so the driver stays in.
  read_sdc $::env(FLOW_SDC)
  time_built_clocks

  # the chip as one cell at this corner
  write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
}
puts "handoff $corner written"
