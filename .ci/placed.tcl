foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

# faults by kind, the first ten of each printed
set faults 0
proc fault {kind text} {
  incr ::faults
  if {[incr ::count($kind)] <= 10} {
    puts "FAULT $kind: $text"
  }
}

proc tied {pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# constraints that match nothing, and endpoints that no mode times
set modes {}
foreach sdc $::env(SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  lappend modes $mode
  set_mode $mode
  sta::redirect_string_begin
  read_sdc $sdc
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error|not found|ignored} $line]} {
      fault constraint "$mode: $line"
    }
  }

  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set text [sta::redirect_string_end]
  set heading ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $name in $sources} {
      continue
    }

    # a spare register's clock pin is tied low on purpose
    if {[string match "*unclocked register*" $heading] && [tied $name]} {
      continue
    }

    # Each new mode takes the one scene, so the earlier modes are reported
    # as untimed. They were checked while they held it.
    if {[string match {\[WARNING STA-3373\]*} $name]} {
      continue
    }
    if {$heading eq ""} {
      fault timing "$mode: unread line from check_setup: $name"
    } else {
      lappend loose($name) "$mode: $heading"
    }
  }
}
foreach name [lsort [array names loose]] {
  if {[llength $loose($name)] == [llength $modes]} {
    fault timing "$name ([lindex $loose($name) 0])"
  }
}

# legal placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fault placement "[$inst getName] is not placed"
  }
}
if {[catch {check_placement} message]} {
  fault placement $message
}

# macros and pads inside the die, placed and apart
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fault macro "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set outline [expr {[$master isBlock] ? $core : $die}]
  if {[$box xMin] < [$outline xMin] || [$box yMin] < [$outline yMin] ||
      [$box xMax] > [$outline xMax] || [$box yMax] > [$outline yMax]} {
    fault macro "$name lies outside the [expr {[$master isBlock] ? {core} : {die}}]"
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] first x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] second u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fault macro "$first overlaps $second"
    }
  }
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}

foreach kind [lsort [array names count]] {
  puts "$kind: $count($kind) faults"
}
puts "placed design: $faults faults, [llength $macros] macros and pads"
if {$faults} {
  exit 1
}
