source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner

# The sign-off takes the extraction rules as nominal, and times its slow corner at maximum RC and its fast corner
# at minimum RC, with the capacitance times 1.12 and 0.88. A session given RC max or min does the same.
set rc [expr {[info exists ::env(RC)] ? $::env(RC) : ""}]
if {$rc ne ""} {
  set rc_scale [dict get {max 1.12 min 0.88} $rc]
  append session _$rc
}

load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
read_constraints $mode

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_extraction_rules_file $platform/rcx_patterns.rules

# WHAT IS LEFT
# Setup is repaired in the functional mode at the slow corner alone. The shift mode's setup and the fast
# corner's have tens of nanoseconds in hand, and a miss there is a constraint to look at, not a path to buffer.
set repair_setup [expr {$mode eq "func" && $corner eq "slow"}]

proc read_session_parasitics {} {
  set spef $::flow_dir/7_eco_$::session.spef
  if {$::rc eq ""} {
    read_routed_parasitics $spef
    return
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef.nominal
  puts [exec python3 scripts/scale_spef.py $spef.nominal $spef $::rc_scale]
  file delete $spef.nominal
  read_spef $spef
}

proc open_items {} {
  read_session_parasitics
  set items {}
  if {$::repair_setup && [sta::worst_slack -max] < $::routed_setup_margin} {
    lappend items setup
  }
  if {[sta::worst_slack -min] < $::hold_margin} {
    lappend items hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    lappend items limits
  }
  if {[route_markers] > 0} {
    lappend items markers
  }
  puts [format "eco: %s setup %.3f (TNS %.3f) hold %.3f (TNS %.3f)" $::session [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  return $items
}

proc route_markers {} {
  set report $::flow_dir/7_eco_${::session}_drc.rpt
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
puts "eco: $session open before the round: [expr {$items eq {} ? {none} : $items}]"

# ROUND
# Cells that the repairs add, resize or move lose their wires, and the router takes those nets again from
# their global routes.
if {$items ne {}} {
  foreach inst [[block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  if {$repair_setup} {
    repair_timing -setup -setup_margin $routed_setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options repair_timing_hold]
  detailed_placement

  set touched {}
  set changed 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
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
  puts "eco: $session $changed cells added or changed, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/7_eco_${session}_route_drc.rpt -bottom_routing_layer Metal2 \
    -top_routing_layer $top_signal_layer

  set items [open_items]
  puts "eco: $session open after the round: [expr {$items eq {} ? {none} : $items}]"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 > $flow_dir/7_eco_${session}_hold_paths.rpt

stage_hook eco
save_stage 7_eco
