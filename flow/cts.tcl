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
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 80 -apply_ndr none {*}$tree_limits
report_cts -out_file $reports/cts_tree.rpt

# root gates onto the root net
set gates [root_gates]
if {[llength $gates] == 3} {
  set root [clock_root]
  set root_net [[[[ord::get_db_block] findInst $root] findITerm X] getNet]
  set lifted [lmap gate $gates {expr {"[$gate getName] lifted by [lift_root_gate $gate $root_net] levels"}}]
  puts [join $lifted \n]
}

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

# falling-edge capture
# The receive clock pads' falling output is about 0.6 ns slower than their
# rising one at the slow corner, so the inverters in front of the
# falling-edge capture registers, and the lockup latches that open on the
# falling edge, are hung one buffer higher in their trees, or two where the
# net one buffer up is full.
set block [ord::get_db_block]
set raised {}
set inverters {}
foreach clock {frx_clk atx_clk} {
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      if {[$driver getName] in $inverters} {
        continue
      }
      lappend inverters [$driver getName]
      set iterm [$driver findITerm A]
      set net [$iterm getNet]
      set driver [[$net getFirstOutput] getInst]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      error "falling-edge capture: [get_full_name $pin] hangs from [$driver getName], not a tree buffer"
    }
    set target ""
    for {set level 0} {$level < 2 && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {incr level} {
      set above [[$driver findITerm A] getNet]
      set loads 0
      foreach load [$above getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads < 8} {
        set target $above
        break
      }
      set driver [[$above getFirstOutput] getInst]
    }
    if {$target ne ""} {
      $iterm disconnect
      $iterm connect $target
      lappend raised "[get_full_name $pin] from [$net getName] to [$target getName]"
    } else {
      lappend raised "[get_full_name $pin] stays on [$net getName], the two nets above are full"
    }
  }
}
set handle [open $reports/cts_falling_capture.txt w]
puts $handle [join $raised \n]
close $handle
puts "falling-edge capture: [llength [lsearch -all -glob $raised {* to *}]] of [llength $raised] sinks hung higher"

# test clock branches
estimate_parasitics -placement
set core_pins [core_sinks]
set branches [list [hang_test_clock frx $core_pins] [hang_test_clock atx $core_pins]]
set handle [open $reports/cts_test_clock.txt w]
puts $handle [join $branches \n]
close $handle
puts [join $branches \n]

# ungated branches against the gated registers near them
if {[llength $gates] == 3} {
  estimate_parasitics -placement
  set lines [concat $lifted [report_clock_root $root $gates $core_pins]]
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
