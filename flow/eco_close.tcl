source flow/setup.tcl
source flow/eco_route.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set session ${mode}_$corner

# A closing round of the functional ECO. The timing rounds time the nets that they routed on the flow's own
# extraction, which read the base block's patched path 0.2 ns fast. This round times the sign-off's extraction of
# the ECO'd layout for every net, and the flow's extraction only for the nets that the closing rounds route
# again. As in the timing rounds, start cells neither move nor change size, and nets that the ECO left alone
# keep their wires.
read_db $flow_dir/$::env(CLOSE_FROM).odb
set ::clock_tree_built 1
read_constraints $mode

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_extraction_rules_file $platform/rcx_patterns.rules

# The platform's RC script sets each via to a tenth of the resistance that the kit's technology LEF gives its cut
# layer, and the extraction takes the via resistance from the database. The LEF's values are set back, as the
# sign-off's extraction has them.
set fh [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
set restored {}
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    lappend restored $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $fh
if {![dict exists $restored Via1] || ![dict exists $restored Via4]} {
  error "eco_close: no cut resistance of Via1 and Via4 in the technology LEF"
}
puts "eco_close: cut resistance from the technology LEF: $restored"

proc read_name_set {path} {
  set names {}
  set fh [open $path]
  foreach line [split [read $fh] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $fh
  return $names
}

set added [read_name_set $flow_dir/7_close_added.txt]
set start_insts {}
foreach inst [[block] getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lappend start_insts $inst
  }
}
set_dont_touch $start_insts

# Nets that differ from release 1.0 may be repaired. Every other net keeps release 1.0's wires.
set rerouted [read_name_set $flow_dir/7_close_rerouted.txt]
set untouched_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $rerouted [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}

set signoff_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set signoff_spef $::env(CLOSE_SIGNOFF_PARASITICS)/$signoff_corner.spef

proc read_session_parasitics {} {
  if {[dict size [read_name_set $::flow_dir/7_close_flow_nets.txt]] == 0} {
    read_spef $::signoff_spef
    return
  }
  set nominal $::flow_dir/7_close_$::session.nominal.spef
  set merged $::flow_dir/7_close_$::session.spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $nominal
  puts [exec python3 scripts/spef_merge.py --signoff $::signoff_spef --flow $nominal \
    --nets $::flow_dir/7_close_flow_nets.txt --output $merged]
  file delete $nominal
  read_spef $merged
}

# A net of release 1.0 that new wires beside it pushed over a slew, capacitance or fanout limit may be buffered,
# although the patch did not touch it. Its driver keeps its size and place.
proc release_limit_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  set released {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    set db_net [[block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net isDoNotTouch]} {
      $db_net setDoNotTouch 0
      lappend released [$db_net getName]
    }
  }
  return $released
}

# The margins cover only the flow's extraction of the nets that these rounds route again.
set repair_setup [expr {$mode eq "func" && $corner eq "slow"}]
set close_setup_margin 0.1
set close_hold_margin 0.03

proc open_items {} {
  read_session_parasitics
  set items {}
  if {$::repair_setup && [sta::worst_slack -max] < $::close_setup_margin} {
    lappend items setup
  }
  if {[sta::worst_slack -min] < $::close_hold_margin} {
    lappend items hold
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    lappend items limits
  }
  puts [format "eco_close: %s setup %.3f (TNS %.3f) hold %.3f (TNS %.3f)" $::session [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  return $items
}

set items [open_items]
puts "eco_close: $session open before the round: [expr {$items eq {} ? {none} : $items}]"
report_checks -path_delay min -group_path_count 5 > $flow_dir/7_close_${session}_hold_before.rpt
report_checks -path_delay max -group_path_count 5 > $flow_dir/7_close_${session}_setup_before.rpt

# ROUNDS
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
  set limit_nets [release_limit_nets]
  if {$limit_nets ne {}} {
    puts "eco_close: $session nets of release 1.0 over a limit, open to buffering: $limit_nets"
  }
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  if {$repair_setup} {
    repair_timing -setup -setup_margin $close_setup_margin
  }
  foreach net $untouched_nets {
    $net setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $close_hold_margin {*}[tool_options repair_timing_hold]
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
  set added_file [open $flow_dir/7_close_added.txt a]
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
    puts "eco_close: $session round $round changed nothing"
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
  set released [route_held [dict keys $touched] $changed 7_close_${session}_round$round]
  set rerouted_file [open $flow_dir/7_close_rerouted.txt a]
  set flow_file [open $flow_dir/7_close_flow_nets.txt a]
  foreach name [concat [dict keys $touched] $released] {
    puts $rerouted_file $name
    puts $flow_file $name
    dict set rerouted $name 1
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  close $rerouted_file
  close $flow_file
  puts "eco_close: $session [llength $changed] cells added or changed, [expr {[dict size $touched] + [llength $released]}] nets routed again"

  set items [open_items]
  puts "eco_close: $session open after round $round: [expr {$items eq {} ? {none} : $items}]"
}

# REPORTS
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 5 > $flow_dir/7_close_${session}_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 > $flow_dir/7_close_${session}_setup_paths.rpt

foreach net $untouched_nets {
  $net setDoNotTouch 0
}
save_stage 7_close
