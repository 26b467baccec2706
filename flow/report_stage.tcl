source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/late_setup.tcl

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_STAGE)
foreach lib $::env(FLOW_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set_layers_and_wires

set reports $::env(FLOW_REPORTS)
set domains {clk frx_clk atx_clk}
set transmit [list ftx [list ftx_data* ftx_soc ftx_valid] arx [list arx_data* arx_soc arx_valid]]
set summary {}
foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  set ::clock_tree_built 1
  read_sdc [file join $::env(FLOW_SDC_DIR) $mode.sdc]
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  set latency [time_built_clocks]

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  lappend summary [format "%-8s %-5s setup %7.3f tns %9.3f   hold %7.3f tns %9.3f" $mode $corner \
    $setup $setup_total $hold $hold_total]

  set file $reports/${stage}_${mode}_$corner.rpt
  set handle [open $file w]
  puts $handle [join $latency \n]
  close $handle
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file

  # skew by domain, from the registers' clock pins
  foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      continue
    }
    set file $reports/${stage}_clock_${clock}_${mode}_$corner.rpt
    report_clock_latency -clock $clock > $file
    report_clock_skew -clock $clock >> $file
    report_clock_skew -hold -clock $clock >> $file
  }

  if {$mode eq "func"} {
    foreach {port pins} $transmit {
      set ports [get_ports $pins]
      set file $reports/${stage}_${port}_$corner.rpt
      report_checks -to $ports -path_delay max -format full_clock_expanded -fields {slew cap} > $file
      report_checks -to $ports -path_delay min -format full_clock_expanded -fields {slew cap} >> $file
      foreach delay {max min} {
        set worst [lindex [find_timing_paths -to $ports -path_delay $delay -group_path_count 20 -endpoint_path_count 1] 0]
        lappend summary [format "%-8s %-5s %s %s %7.3f at %s" $mode $corner $port \
          [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]]]
      }
    }
  }

  # The tree's own spread shows without the 5% derates, which part early
  # and late arrivals by a tenth of the latency. This comes last in each mode.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  foreach clock $domains {
    if {[llength [get_clocks -quiet $clock]] > 0} {
      report_clock_latency -clock $clock > $reports/${stage}_nominal_${clock}_${mode}_$corner.rpt
    }
  }
}

set handle [open $reports/${stage}_summary_$corner.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
exit
