# pad drivers
# Every transmit pad, the forwarded clock's too, gets the same buffer in
# front of it, so that clock and data leave through matched cells.
set pad_buffer sg13g2_buf_8
set transmit [get_ports {ftx_* arx_*} -filter "direction == output"]
set drivers {}
foreach port $transmit {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  set net [get_nets -of_objects [get_pins [get_name $pad]/c2p]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set master [get_property $driver ref_name]
  if {[string match sg13g2_buf_* $master] && [llength [get_pins -of_objects $net]] == 2} {
    if {$master ne $pad_buffer} {
      replace_cell $driver $pad_buffer
    }
  } else {
    set driver [insert_buffer -buffer_cell $pad_buffer -net $net -buffer_name [get_name $pad]_driver]
  }
  dict set drivers [get_name $port] [get_name $driver]
}

# data delay
# The launch registers change a transmit pin 4.287 ns after each forwarded
# edge, against a hold window of 3.5 ns, while setup has 8.573 ns. Delay
# cells go in front of each data pin's pad buffer until hold slack reaches
# setup slack at this corner, which centres the pin in its window.
set delay_cell sg13g2_dlygate4sd3_1
set delays 0
set kept [dict values $drivers]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  time_forwarded_clocks
  set added 0
  foreach port [get_ports {ftx_data* ftx_soc ftx_valid arx_data* arx_soc arx_valid}] {
    set setup [get_property [find_timing_paths -to $port -path_delay max] slack]
    set hold [get_property [find_timing_paths -to $port -path_delay min] slack]
    if {$hold < $setup} {
      set driver [dict get $drivers [get_name $port]]
      lappend kept [get_name [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $driver/A] -buffer_name ${driver}_delay]]
      incr added
    }
  }
  incr delays $added
  if {$added == 0} {
    break
  }
}

# later repairs keep the balance
set_dont_touch [get_cells $kept]

set report [list "transmit pads behind $pad_buffer, $delays delay cells in front of them"]
estimate_parasitics -placement
lappend report {*}[time_forwarded_clocks]
foreach port [get_ports {ftx_data* ftx_soc ftx_valid arx_data* arx_soc arx_valid}] {
  lappend report [format "%-12s setup %6.3f hold %6.3f" [get_name $port] \
    [get_property [find_timing_paths -to $port -path_delay max] slack] \
    [get_property [find_timing_paths -to $port -path_delay min] slack]]
}
set handle [open $::env(FLOW_REPORTS)/transmit_ports.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
