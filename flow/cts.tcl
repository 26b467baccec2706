source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl
source $::env(FLOW_DIR)/transmit_leaves.tcl
source $::env(FLOW_DIR)/clock_branches.tcl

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

# Skew limits are options of the layout tool's tree builder that OpenROAD
# lacks, so they come from the tool settings in FLOW_TREE_LIMITS. Without them the builder spends
# skew on data paths, and has left the rising-edge registers alone 0.78 ns
# apart.
set tree_limits {}
if {[info exists ::env(FLOW_TREE_LIMITS)]} {
  set tree_limits $::env(FLOW_TREE_LIMITS)
}
puts "tree limits: [expr {[llength $tree_limits] ? $tree_limits : {none}}]"
# The receive clock pads' falling output is about 0.6 ns slower than their
# rising one at the slow corner, so the builder is asked for 0.5 ns less
# latency at the falling-edge capture registers and lockup latches, which it
# builds as skew. It picks its own cell sizes, because four buffer sizes
# could not make such steps.
set fall_pins {}
foreach clock {frx_clk atx_clk} {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    lappend fall_pins $pin
  }
}
set_clock_latency -0.5 $fall_pins
puts "falling-edge capture: [llength $fall_pins] clock pins asked for 0.5 ns less latency"
# Power: the tree of layout L14 drew 14.5 mW at full load, over half of the
# standard cells' power. Its buffers' own power outweighed the switching of
# its wires (7.8 against 5.9 mW), in 500 buf_8 and 280 buf_16 inside the tree
# and leaves that drove 4.4 registers on average (runs/cts.rst). The builder
# sized every cell for a slew of 92.5 ps at the registers, against the
# sign-off limit of 150 ps at the typical corner, where the tree gave 60 ps.
# The leaves now aim at 150 ps at the slow corner, which is about 100 ps at
# the typical one, and a leaf may gather its eight registers from 150 um.
clock_tree_synthesis -latency_as_skew -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_slew 0.15 -apply_ndr none {*}$tree_limits
report_cts -out_file $reports/cts_tree.rpt

# root gates
# The builder hangs each root gate where its branch balances the ungated
# clusters, with the time behind the gate counted, and the root gates are
# only checked and reported. Lifting them onto the root net, with the
# buffers that they passed copied below them, left the core's registers 1.0
# ns apart against 0.5 ns without it (runs/cts.rst, run C2).
set gates [root_gates]
# transmit leaves
# The forwarded clocks are timed as if the toggle and launch registers of a
# port were clocked together, so each port's 22 registers are taken off the
# leaves that the builder gave them and hung under one buffer of their own.
estimate_parasitics -placement
set leaves [list [hang_transmit_cluster ftx] [hang_transmit_cluster arx]]
set handle [open $reports/cts_transmit_leaves.txt w]
puts $handle [join $leaves \n]
close $handle
puts [join $leaves \n]

# test clock branches
estimate_parasitics -placement
set core_pins [core_sinks]
set branches [list [hang_test_clock frx $core_pins] [hang_test_clock atx $core_pins]]
set handle [open $reports/cts_test_clock.txt w]
puts $handle [join $branches \n]
close $handle
puts [join $branches \n]

# root gates and the registers behind them
if {[llength $gates] == 3} {
  estimate_parasitics -placement
  set lines [report_root_gates $gates $core_pins]
} else {
  set lines [list "no root gates in this netlist"]
}
set handle [open $reports/cts_clock_root.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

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
