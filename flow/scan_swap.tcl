set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master -> q_only drive]} {
    continue
  }
  set scan_master [$db findMaster "sg13g2_sdfrbp${q_only}_${drive}"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# scan enable from its pad, the chains follow after the first placement
set scan_en_net {}
set bterm [$block findBTerm scan_en]
foreach iterm [[$bterm getNet] getITerms] {
  set pad [$iterm getInst]
  if {[$pad isPad]} {
    set p2c [$pad findITerm p2c]
    set scan_en_net [$p2c getNet]
    if {$scan_en_net eq "NULL"} {
      set scan_en_net [odb::dbNet_create $block scan_en_core]
      $p2c connect $scan_en_net
    }
  }
}
if {$scan_en_net eq {}} {
  error "scan: no pad on scan_en"
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $scan_en_net
  }
}
puts "scan: $swapped flip-flops swapped, enable on [$scan_en_net getName]"
