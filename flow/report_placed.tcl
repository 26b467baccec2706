source $::env(FLOW_DIR)/setup.tcl

set corner $::env(FLOW_CORNER)
foreach lib $::env(FLOW_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_IN).odb
set_layers_and_wires

set reports $::env(FLOW_REPORTS)
set transmit [list ftx [list ftx_data* ftx_soc ftx_valid] arx [list arx_data* arx_soc arx_valid]]
set summary {}
foreach mode $::env(FLOW_MODES) {
  set_mode $mode
  read_sdc [file join $::env(FLOW_SDC_DIR) $mode.sdc]
  estimate_parasitics -placement
  set latency [time_forwarded_clocks]

  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set setup_total [sta::total_negative_slack -max]
  set hold_total [sta::total_negative_slack -min]
  lappend summary [format "%-8s %-5s setup %7.3f tns %9.3f   hold %7.3f tns %9.3f" $mode $corner \
    $setup $setup_total $hold $hold_total]

  set file $reports/placed_${mode}_$corner.rpt
  set handle [open $file w]
  puts $handle [join $latency \n]
  close $handle
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $file

  # transmit ports, every pin, against their forwarded clock
  if {$mode eq "func"} {
    foreach {port pins} $transmit {
      set file $reports/placed_${port}_$corner.rpt
      set handle [open $file w]
      puts $handle [join $latency \n]
      close $handle
      set ports [get_ports $pins]
      foreach delay {max min} {
        report_checks -to $ports -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end >> $file
      }
      foreach delay {max min} {
        report_checks -to $ports -path_delay $delay -format full_clock_expanded -fields {slew cap} >> $file
      }
      foreach delay {max min} {
        set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 20 -endpoint_path_count 1]
        set worst [lindex $paths 0]
        lappend summary [format "%-8s %-5s %s %s %7.3f at %s" $mode $corner $port \
          [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]]]
      }
    }
  }
}

set handle [open $reports/placed_summary_$corner.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
exit
