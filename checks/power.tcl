foreach lib $::env(LIB_TYP) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The port nets run from the pads' own pins to the die edge without metal,
# so the extraction reports them as opens. They feed only pads, which this
# measurement leaves out.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
set spef [file rootname $::env(POWER_REPORT)].spef
write_spef $spef
read_spef $spef

# activity of the window only, in the dump's own time steps
set handle [open $::env(POWER_VCD)]
set header [read $handle 4096]
close $handle
if {![regexp {\$timescale\s+(\d+)\s*(ps|ns|fs)\s+\$end} $header -> step unit]} {
  error "no timescale in $::env(POWER_VCD)"
}
set per_ns [expr {[dict get {fs 1.0e6 ps 1.0e3 ns 1.0} $unit] / $step}]
set from_ns $::env(POWER_FROM_NS)
set to_ns $::env(POWER_TO_NS)
set begin [expr {round($from_ns * $per_ns)}]
set end [expr {round($to_ns * $per_ns) - round(0.1 * $per_ns)}]

# a dump cut short would read as a quiet window
set handle [open $::env(POWER_VCD)]
seek $handle [expr {max(0, [file size $::env(POWER_VCD)] - 65536)}]
set tail [read $handle]
close $handle
set last -1
foreach {match time} [regexp -all -inline -line {^#(\d+)} $tail] {
  set last $time
}
if {$last < $end} {
  error "$::env(POWER_VCD) ends at $last, before the window's end at $end"
}

read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated -1
foreach line [split $annotation \n] {
  if {[regexp {^\s*vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
if {$unannotated < 0} {
  error "activity annotation report not understood"
}

sta::redirect_string_begin
report_power -digits 4
set table [sta::redirect_string_end]
puts $table
report_power -instances [get_cells *] -digits 4 > $::env(POWER_REPORT).cells
set totals {}
foreach line [split $table \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set totals $group $watts
  }
}
if {[dict size $totals] != 6} {
  error "power report not understood"
}

# standard cells are every group but the macros and the pads
set report [open $::env(POWER_REPORT) w]
puts $report "vcd $::env(POWER_VCD)"
puts $report "window_ns $from_ns $to_ns"
puts $report "corner [file rootname [file tail [lindex $::env(LIB_TYP) 0]]]"
puts $report "annotated_pins $annotated"
puts $report "unannotated_pins $unannotated"
set standard 0.0
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set milliwatts [expr {1000.0 * [dict get $totals $group]}]
  puts $report [format "%s_mw %.4f" [string tolower $group] $milliwatts]
  if {$group in {Sequential Combinational Clock}} {
    set standard [expr {$standard + $milliwatts}]
  }
}
puts $report [format "standard_cell_mw %.4f" $standard]
close $report
