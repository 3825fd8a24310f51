source flow/setup.tcl
load_stage 6_route
set ::clock_tree_built 1
read_constraints
release_scan_controls

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_extraction_rules_file $platform/rcx_patterns.rules

# WHAT IS LEFT
proc open_items {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set items {}
  if {[sta::worst_slack -max] < 0} {
    lappend items setup
  }
  if {[sta::worst_slack -min] < 0} {
    lappend items hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    lappend items limits
  }
  if {[route_markers] > 0} {
    lappend items markers
  }
  return $items
}

proc route_markers {} {
  set report $::flow_dir/7_eco_drc.rpt
  file delete $report
  drt::check_drc -output_file $report
  if {![file exists $report]} {
    error "eco: the router's check wrote no report"
  }
  set fh [open $report]
  set count [regexp -all -line {^violation type:} [read $fh]]
  close $fh
  return $count
}

set items [open_items]
puts "eco: open before the round: [expr {$items eq {} ? {none} : $items}]"

# ROUND
# Cells that the repairs add, resize or move lose their wires, and the router takes those nets again from
# their global routes.
if {$items ne {}} {
  foreach inst [[block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set touched {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/7_eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer

  set items [open_items]
  puts "eco: open after the round: [expr {$items eq {} ? {none} : $items}]"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

stage_hook eco
save_stage 7_eco
