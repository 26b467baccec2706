set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

set_thread_count $::env(THREADS)

# slow corner, macros last
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_lef $::env(LEF_FILES)
set_dont_use $::env(DONT_USE)

# registers pair with the rtl by name for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc $::env(SYNTH_SDC)

# Pads whose core pin nothing reads yet (scan inputs before stitching) would
# be swept, and the pad ring needs every one of them.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist $out/$top.v

# logic cells, without buffers, ties, pads and macros
set logic 0
set total 0
foreach cell [get_cells *] {
  incr total
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [get_property $cell is_macro]} continue
  if {[string match sg13g2_tie* $master] || [string match sg13g2_IOPad* $master]} continue
  incr logic
}
set count [open $out/count.txt w]
puts $count "logic_cells $logic"
puts $count "all_cells $total"
close $count
