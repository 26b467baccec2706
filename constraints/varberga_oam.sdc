set at_speed [expr {$mode in {func mbist}}]

set receive_frx [get_ports {frx_data[*] frx_soc frx_valid}]
set receive_atx [get_ports {atx_data[*] atx_soc atx_valid}]
set transmit_ftx [get_ports {ftx_data[*] ftx_soc ftx_valid}]
set transmit_arx [get_ports {arx_data[*] arx_soc arx_valid}]
set asynchronous_inputs [get_ports {rst_n ftx_ready arx_ready mbist_start}]
set asynchronous_outputs [get_ports {atx_ready mbist_done mbist_fail}]

# core clock
if {$at_speed} {
  set core_period 8.573
} else {
  set core_period 40.0
}
create_clock -name clk -period $core_period [get_ports clk]

# receive port clocks
# In the test modes the receive domains run from clk through their clock
# muxes, so the port clocks are left undefined there.
if {$at_speed} {
  create_clock -name frx_clk -period 25.72 [get_ports frx_clk]
  create_clock -name atx_clk -period 25.72 [get_ports atx_clk]
}

# forwarded port clocks
# Each is the xor of two toggle registers. It rises when the falling-edge
# register toggles and falls 1.5 core cycles later when the rising-edge
# register toggles.
create_generated_clock -name ftx_clk -source [get_ports clk] -edges {2 5 8} [get_ports ftx_clk]
create_generated_clock -name arx_clk -source [get_ports clk] -edges {2 5 8} [get_ports arx_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# duty cycle
# The source holds clk at 45 to 55% duty, so a falling edge may sit 0.429 ns
# (5% of the functional period) off its place, and the tester is taken to do
# no worse. The allowance is added to the uncertainty between unlike edges
# only: half-cycle paths inside clk, and a forwarded edge against data
# launched on the other kind of core edge (a rising forwarded edge is made
# on a falling core edge). A source latency on the falling edge would also
# part the two ends of every path that starts and ends on falling edges.
set duty_allowance 0.429
set forwarded [get_clocks {ftx_clk arx_clk}]
foreach {from to} {rise fall fall rise} {
  set_clock_uncertainty -${from}_from [get_clocks clk] -${to}_to [get_clocks clk] -setup [expr {0.26 + $duty_allowance}]
  set_clock_uncertainty -${from}_from [get_clocks clk] -${to}_to [get_clocks clk] -hold [expr {0.05 + $duty_allowance}]
}
foreach edge {rise fall} {
  set_clock_uncertainty -${edge}_from [get_clocks clk] -${edge}_to $forwarded -setup [expr {0.26 + $duty_allowance}]
  set_clock_uncertainty -${edge}_from [get_clocks clk] -${edge}_to $forwarded -hold [expr {0.05 + $duty_allowance}]
}

# mode pins
# Case analysis fixes the mode that each file times.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

if {$at_speed} {

  # receive ports
  set_input_delay -clock frx_clk -max 8.36 $receive_frx
  set_input_delay -clock frx_clk -min 4.5 $receive_frx
  set_input_delay -clock frx_clk -clock_fall -max 8.36 -add_delay $receive_frx
  set_input_delay -clock frx_clk -clock_fall -min 4.5 -add_delay $receive_frx
  set_input_delay -clock atx_clk -max 8.36 $receive_atx
  set_input_delay -clock atx_clk -min 4.5 $receive_atx
  set_input_delay -clock atx_clk -clock_fall -max 8.36 -add_delay $receive_atx
  set_input_delay -clock atx_clk -clock_fall -min 4.5 -add_delay $receive_atx

  # transmit ports
  set_output_delay -clock ftx_clk -max 3.5 $transmit_ftx
  set_output_delay -clock ftx_clk -min -3.5 $transmit_ftx
  set_output_delay -clock ftx_clk -clock_fall -max 3.5 -add_delay $transmit_ftx
  set_output_delay -clock ftx_clk -clock_fall -min -3.5 -add_delay $transmit_ftx
  set_output_delay -clock arx_clk -max 3.5 $transmit_arx
  set_output_delay -clock arx_clk -min -3.5 $transmit_arx
  set_output_delay -clock arx_clk -clock_fall -max 3.5 -add_delay $transmit_arx
  set_output_delay -clock arx_clk -clock_fall -min -3.5 -add_delay $transmit_arx

  # Each transmit pin is the xor of a rising-edge and a falling-edge launch
  # register. Each register loads once in three core cycles, 4.287 ns after
  # a forwarded edge, but the timer takes every core edge as a launch. Only
  # the chip reset, which stops the forwarded clock too, clears them, and a
  # port reset reaches them through the byte choice in their own phase.
  # Against the forwarded edge that follows a real load by 21.43 ns the
  # setup launch moves back two core cycles, and every hold launch moves two
  # core cycles on, so that each check meets a real load.
  set_multicycle_path -setup 3 -start -rise_from [get_clocks clk] -rise_to $forwarded
  set_multicycle_path -setup 3 -start -fall_from [get_clocks clk] -fall_to $forwarded
  set_multicycle_path -hold 2 -start -rise_from [get_clocks clk] -to $forwarded
  set_multicycle_path -hold 2 -start -fall_from [get_clocks clk] -to $forwarded

  # asynchronous pins
  # Reset, ready and start inputs enter through synchronizers, and the
  # outputs are sampled by the board without a clock. One core period bounds
  # each path so that the synchronizers keep their full resolution time.
  set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
  set_false_path -hold -from $asynchronous_inputs
  set_max_delay $core_period -ignore_clock_latency -to $asynchronous_outputs
  set_false_path -hold -to $asynchronous_outputs

  # The scan pins serve only the test modes. Here scan_en deselects the
  # chain heads and nothing reads the chain tails, so both ends are bounded
  # like the other untimed pins.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]

  # clock domain crossings
  # Write pointers cross in Gray code through two-stage synchronizers, and
  # staged bytes are read only after their pointer has crossed. Port resets
  # and their release handshake go through reset synchronizers. One core
  # period keeps the pointer bits within one port clock of each other and
  # the bytes ahead of their pointer.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks {frx_clk atx_clk}] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks {frx_clk atx_clk}] -to [get_clocks clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks {frx_clk atx_clk}]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks {frx_clk atx_clk}]

} else {

  # tester
  set tester_inputs [delete_from_list [all_inputs] [get_ports {clk frx_clk atx_clk test_mode scan_en}]]
  set tester_outputs [delete_from_list [all_outputs] [get_ports {ftx_clk arx_clk}]]
  if {$mode eq "shift"} {
    set tester_inputs [get_ports {scan_in[*]}]
    set tester_outputs [get_ports {scan_out[*]}]
  }
  set_input_delay -clock clk -max 10.0 $tester_inputs
  set_input_delay -clock clk -min 0.0 $tester_inputs
  set_output_delay -clock clk -max 10.0 $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs

  # The transmit data pins are the xor of a rising and a falling launch
  # register and settle up to 11.44 ns after the falling edge, so in capture
  # the tester strobes them 5 ns before the next rising edge.
  if {$mode eq "capture"} {
    set_output_delay -clock clk -max 5.0 [concat $transmit_ftx $transmit_arx]
  }

  # In shift the tester drives and strobes only the scan pins, and the other
  # pins hold still. One shift period bounds their paths.
  if {$mode eq "shift"} {
    set held_inputs [delete_from_list [all_inputs] [get_ports {clk frx_clk atx_clk test_mode scan_en scan_in[*]}]]
    set held_outputs [delete_from_list [all_outputs] [get_ports {ftx_clk arx_clk scan_out[*]}]]
    set_max_delay $core_period -ignore_clock_latency -from $held_inputs
    set_false_path -hold -from $held_inputs
    set_max_delay $core_period -ignore_clock_latency -to $held_outputs
    set_false_path -hold -to $held_outputs
  }
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
