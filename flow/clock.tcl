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
# The tree builder balances the SRAM clock pins with the registers. Each SRAM pin is moved up its own branch to
# the first net of the same phase that is early enough, behind a buffer of its own at the pin, and then trimmed
# with delay cells until it lies within the tolerance of the planned advance. Clock gates are never passed.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
    if {[get_property [get_property $pin instance] ref_name] eq $::sram_master} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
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

# Nets up the branch of one clock pin, with the arrival of the edge that reaches the pin.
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
      lappend taps [list $net [get_property $pin arrival_max_rise]]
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

unset_dont_use sg13g2_dlygate*
set register_arrival [mean_register_arrival]
set target [expr {$register_arrival - $macro_clock_advance}]
set moved 0
set added 0
foreach pin [macro_clock_pins] {
  set name [get_full_name $pin]
  set inst [[block] findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm A_CLK]

  if {[get_property $pin arrival_max_rise] > $target + $macro_advance_tolerance} {
    set tap ""
    foreach candidate [branch_taps $iterm] {
      if {[lindex $candidate 1] <= $target - 0.3} {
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
    }
  }
}
detailed_placement
estimate_parasitics -placement

# The trim is measured against the registers' arrival after the moves.
set register_arrival [mean_register_arrival]
set target [expr {$register_arrival - $macro_clock_advance}]
foreach pin [macro_clock_pins] {
  set name [get_full_name $pin]
  for {set step 0} {$step < 8} {incr step} {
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
set register_arrival [mean_register_arrival]
set report [open $flow_dir/5_cts_macro_clocks.rpt w]
puts $report [format "%-40s %8s %8s" macro arrival advance]
foreach pin [macro_clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  puts $report [format "%-40s %8.3f %8.3f" [get_full_name $pin] $arrival [expr {$register_arrival - $arrival}]]
}
puts $report [format "%-40s %8.3f" "registers (mean)" $register_arrival]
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
