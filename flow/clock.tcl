source flow/setup.tcl
load_stage 4_place
read_constraints
release_scan_controls

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $repair_dont_use sg13g2_dlygate*]
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
estimate_parasitics -placement

# CLOCK TREES
# clk and pclk get trees of their own from their ports. The clock gates stay where synthesis put them.
clock_tree_synthesis -sink_clustering_size $clock_sinks_per_leaf {*}[tool_options clock_tree_synthesis]
estimate_parasitics -placement

# MACRO CLOCK ADVANCE
# The tree builder balances the SRAM clock pins with the registers. The advance of each SRAM is taken against
# its own registers, those that drive its inputs and those that capture its read data, since the mean of all
# registers can lie far from them. Each SRAM pin is moved up its own branch to the first net of the same phase
# that is early enough, behind a buffer of its own at the pin, and then trimmed with delay cells until it lies
# within the tolerance of the planned advance. Clock gates are never passed.
proc clock_arrival {cell} {
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pin] != 1} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}

proc macro_registers {macro} {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != A_CLK"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  set registers {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
                  [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set cell_name [get_full_name $cell]
    if {$cell_name eq "" || [info exists seen($cell_name)]} {
      continue
    }
    set seen($cell_name) 1
    if {[get_property $cell ref_name] ne $::sram_master && [info exists ::is_register($cell_name)]} {
      lappend registers $cell
    }
  }
  if {$registers eq {}} {
    error "clock: $name has no register on its inputs or read data"
  }
  return $registers
}

proc register_arrival {registers} {
  set total 0.0
  set count 0
  foreach register $registers {
    set arrival [clock_arrival $register]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no register clock pin has an arrival"
  }
  return [expr {$total / $count}]
}

proc macro_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] -filter "name == A_CLK"]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Nets up the branch of one clock pin, with the arrival of the edge that reaches the pin and the net's loads.
proc branch_taps {iterm} {
  set taps {}
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$inverted == 0} {
      set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend taps [list $net [get_property $pin arrival_max_rise] $loads]
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {1 - $inverted}]
    } else {
      break
    }
  }
  return $taps
}

foreach cell [all_registers -edge_triggered -cells] {
  set is_register([get_full_name $cell]) 1
}
foreach pin [macro_clock_pins] {
  set macro [get_property $pin instance]
  set registers_of([get_full_name $pin]) [macro_registers $macro]
}

unset_dont_use sg13g2_dlygate*
set moved 0
set added 0
foreach pin [macro_clock_pins] {
  set name [get_full_name $pin]
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm A_CLK]
  set target [expr {[register_arrival $registers_of($name)] - $macro_clock_advance}]

  if {[get_property $pin arrival_max_rise] > $target + $macro_advance_tolerance} {
    set tap ""
    # The tap's buffer is one more load, and the fanout limit binds clock nets too.
    foreach candidate [branch_taps $iterm] {
      if {[lindex $candidate 1] <= $target - 0.3 && [lindex $candidate 2] < $clock_sinks_per_leaf} {
        set tap [lindex $candidate 0]
        break
      }
    }
    if {$tap ne ""} {
      $iterm disconnect
      $iterm connect $tap
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $name] -buffer_name macro_clock_tap -net_name macro_clock_tap
      estimate_parasitics -placement
      incr moved
    } else {
      puts "clock: $name has no tap early enough for [format %.3f $target] ns"
    }
  }
}
detailed_placement
estimate_parasitics -placement

# The trim is measured against the registers' arrival after the moves.
foreach pin [macro_clock_pins] {
  set name [get_full_name $pin]
  for {set step 0} {$step < 8} {incr step} {
    set target [expr {[register_arrival $registers_of($name)] - $macro_clock_advance}]
    set excess [expr {$target - [get_property $pin arrival_max_rise]}]
    if {$excess <= $macro_advance_tolerance} {
      break
    }
    if {$excess > 0.6} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$excess > 0.35} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_4
    }
    insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name macro_clock_delay -net_name macro_clock_delay
    estimate_parasitics -placement
    incr added
  }
}
puts "clock: $moved SRAM clock pins moved up their branch, $added delay cells added"
detailed_placement

# LONG LEAVES
# The tree builder clusters sinks by distance and does not see the macros, so a leaf can reach round an SRAM.
# Its routed slew is then several times the estimate (190 ps against 90 at the typical corner behind the
# capture columns). Sinks farther than the reach from their leaf driver get a buffer of their own at their centre.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set far_sinks [dict create]
foreach inst [[block] getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  lassign [centre [$inst getBBox]] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [microns $clock_leaf_reach]} {
    dict lappend far_sinks [[$iterm getNet] getName] [list "[string map {\\ {}} [$inst getName]]/CLK" $x $y]
  }
}
# Far sinks of one leaf can lie on both sides of a macro, so they are grouped by distance first, and each group
# gets its own buffer at its centre.
set split_groups 0
dict for {net sinks} $far_sinks {
  set groups {}
  foreach sink $sinks {
    lassign $sink pin x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_pin first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= [microns $clock_leaf_reach]} {
        lset groups $index [concat [lindex $groups $index] [list $sink]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign $sink pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $group] / [[block] getDbUnitsPerMicron]}] \
      [expr {$sum_y / [llength $group] / [[block] getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name clock_leaf -net_name clock_leaf
    incr split_groups
  }
}
puts "clock: [dict size $far_sinks] leaves split into $split_groups buffers for sinks beyond $clock_leaf_reach um"
detailed_placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets follow the mean clock arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
release_scan_controls
estimate_parasitics -placement

# TIMING REPAIR
# Setup first, then hold at both corners. Delay cells are free for hold alone.
set_dont_use sg13g2_dlygate*
repair_timing -setup -setup_margin $setup_margin
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report [open $flow_dir/5_cts_macro_clocks.rpt w]
puts $report [format "%-40s %8s %9s %8s %8s" macro arrival registers earliest advance]
foreach pin [macro_clock_pins] {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  set reference [register_arrival $registers_of($name)]
  set earliest [tcl::mathfunc::min {*}[lmap register $registers_of($name) {
    set value [clock_arrival $register]; expr {$value eq "" ? 1e9 : $value}}]]
  puts $report [format "%-40s %8.3f %9.3f %8.3f %8.3f" $name $arrival $reference $earliest [expr {$reference - $arrival}]]
}
close $report

report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/5_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $flow_dir/5_cts_hold_paths.rpt

stage_hook cts
save_stage 5_cts
