source flow/setup.tcl
source flow/eco_route.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner

# A timing round of the functional ECO. It times the sign-off's own extraction of the start layout, at the
# sign-off's corner, for every net that the ECO left alone, and the flow's extraction for the nets that it made
# or routed again. New and repair cells may move and change. Start cells neither move nor change size.
read_db $flow_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints $mode

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_extraction_rules_file $platform/rcx_patterns.rules

set added {}
set fh [open $flow_dir/7_eco_added.txt]
foreach name [split [read $fh] "\n"] {
  if {$name ne ""} {
    dict set added $name 1
  }
}
close $fh
set start_insts {}
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lappend start_insts $inst
  }
}
set_dont_touch $start_insts

# Nets that the ECO has not touched keep release 1.0's wires and parasitics, which the sign-off passed, so the
# design-rule and setup repair of a round leave them alone.
set rerouted {}
set fh [open $flow_dir/7_eco_rerouted.txt]
foreach name [split [read $fh] "\n"] {
  dict set rerouted $name 1
}
close $fh
set untouched_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}

set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

proc read_session_parasitics {} {
  set nominal $::flow_dir/7_eco_$::session.nominal.spef
  set merged $::flow_dir/7_eco_$::session.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $nominal
  puts [exec python3 scripts/spef_merge.py --signoff $::env(ECO_SIGNOFF_PARASITICS)/$::signoff_corner.spef \
    --flow $nominal --nets $::flow_dir/7_eco_rerouted.txt --output $merged]
  file delete $nominal
  read_spef $merged
}

# Setup is repaired in the functional mode at the slow corner, hold wherever it falls short. These rounds time
# the sign-off's own parasitics, so their margins only cover the flow's extraction of the rerouted nets, and
# stay under the start layout's worst hold at sign-off (0.036 ns), which is not repaired again.
set repair_setup [expr {$mode eq "func" && $corner eq "slow"}]
set eco_setup_margin 0.1
set eco_hold_margin 0.03

proc open_items {} {
  read_session_parasitics
  set items {}
  if {$::repair_setup && [sta::worst_slack -max] < $::eco_setup_margin} {
    lappend items setup
  }
  if {[sta::worst_slack -min] < $::eco_hold_margin} {
    lappend items hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    lappend items limits
  }
  puts [format "eco: %s setup %.3f (TNS %.3f) hold %.3f (TNS %.3f)" $::session [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  return $items
}

set items [open_items]
puts "eco: $session open before the round: [expr {$items eq {} ? {none} : $items}]"
report_checks -path_delay min -group_path_count 5 > $flow_dir/7_eco_${session}_hold_before.rpt
report_checks -path_delay max -group_path_count 5 > $flow_dir/7_eco_${session}_setup_before.rpt

# ROUNDS
# A round can leave a path short where a start cell, which no round may resize, drives a new and longer load, so
# up to three rounds run while anything is open.
set round 0
while {$items ne {} && $round < 3} {
  incr round
  array unset before
  array unset nets_before
  foreach inst [[block] getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set nets_before([$inst getName]) [lmap iterm [$inst getITerms] {
      expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]}
    }]
  }
  foreach inst $start_insts {
    set status([$inst getName]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }

  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  # Hold can also fall short on a path that the ECO left alone, where a new register's clock sink made its
  # capture clock later, so hold repair may pad any net.
  foreach net $untouched_nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $eco_hold_margin {*}[tool_options repair_timing_hold]
  foreach net $untouched_nets {
    if {![dict exists $rerouted [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[info exists status([$inst getName])]} {
      $inst setPlacementStatus $status([$inst getName])
    }
  }

  set touched {}
  set changed {}
  set added_file [open $flow_dir/7_eco_added.txt a]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {![info exists before($name)]} {
      puts $added_file $name
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  close $added_file
  if {$changed eq {}} {
    puts "eco: $session round $round changed nothing"
    break
  }

  # Nets of cells that the repair removed keep wires to pins that are gone.
  foreach name [array names before] {
    if {[[block] findInst $name] ne "NULL"} {
      continue
    }
    foreach net_name $nets_before($name) {
      set net [[block] findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
  global_route -end_incremental
  set released [route_held [dict keys $touched] $changed 7_eco_${session}_round$round]
  set rerouted_file [open $flow_dir/7_eco_rerouted.txt a]
  foreach name [concat [dict keys $touched] $released] {
    puts $rerouted_file $name
    dict set rerouted $name 1
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  close $rerouted_file
  puts "eco: $session [llength $changed] cells added or changed, [expr {[dict size $touched] + [llength $released]}] nets routed again"

  set items [open_items]
  puts "eco: $session open after round $round: [expr {$items eq {} ? {none} : $items}]"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 > $flow_dir/7_eco_${session}_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 > $flow_dir/7_eco_${session}_setup_paths.rpt

foreach net $untouched_nets {
  $net setDoNotTouch 0
}
save_stage 7_eco
