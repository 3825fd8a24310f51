# Each flop is replaced by the scan flop of the same drive. Its scan input holds its own output until the
# chains are stitched, and its scan enable joins scan_en.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

set swapped 0
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set master [$db findMaster [dict get $scan_twin $master_name]]
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {[dict exists $connections Q]} {
    set hold [dict get $connections Q]
  } else {
    set hold [odb::dbNet_create [block] ${name}_scan_hold]
    [$inst findITerm Q] connect $hold
  }
  [$inst findITerm SCD] connect $hold
  [$inst findITerm SCE] connect $scan_enable
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $inst setDoNotTouch 1
  }
  incr swapped
}

set plain 0
foreach inst [[block] getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $plain plain flops left"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}
