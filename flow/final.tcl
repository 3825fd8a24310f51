source flow/setup.tcl

# A functional ECO hands on the layout of its closing rounds.
load_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "7_eco"}]

# FILL
# Plain fill cells only, since the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
global_connect
check_placement -verbose

# LAYOUT REPORT
# Each section ends with its own count line, so that a report cut short is seen as such.
set report [open $flow_dir/8_final_layout.rpt w]
set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]

puts $report "section macros"
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set problems {}
  if {$status ni {FIRM LOCKED PLACED COVER}} {
    lappend problems unplaced
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems outside_core
  }
  set site [expr {round(0.48 * $dbu)}]
  set row [expr {round(3.78 * $dbu)}]
  if {([$box xMin] - [$core xMin]) % $site != 0 || ([$box yMin] - [$core yMin]) % $row != 0} {
    lappend problems off_grid
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems overlaps_[$other getName]
    }
  }
  if {$problems ne {}} {
    incr faults
  }
  puts $report [format "macro %s %s %.2f %.2f %s %s" [$inst getName] $status [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient] [expr {$problems eq {} ? "legal" : [join $problems ,]}]]
}
puts $report "macros [llength $macros] faults $faults"

# Every supply pin of a cell or macro must be on VDD or VSS, the SRAMs' array supply too.
puts $report "section supply"
set pins 0
set faults 0
foreach inst [[block] getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set iterm [$inst findITerm [$mterm getName]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr faults
      puts $report [format "unconnected %s/%s %s" [$inst getName] [$mterm getName] \
        [expr {$net eq "NULL" ? "none" : [$net getName]}]]
    }
  }
}
foreach net {VDD VSS} {
  set grid [expr {[catch {check_power_grid -net $net -error_file $flow_dir/8_final_grid_$net.rpt}] ? "broken" : "connected"}]
  if {$grid ne "connected"} {
    incr faults
  }
  puts $report "grid $net $grid"
}
puts $report "supply_pins $pins faults $faults"

# A net with two or more pins and no wire is unrouted. Opens within a wire are the router hook's part.
puts $report "section routing"
set nets 0
set faults 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr faults
    puts $report "unrouted [$net getName]"
  }
}
puts $report "nets $nets faults $faults"

puts $report "section drc"
set drc_report $flow_dir/8_final_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "final: the router's check wrote no report"
}
set fh [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $fh]]
close $fh
puts $report "violations $violations"
close $report

stage_hook final
save_stage 8_final
