source flow/setup.tcl
set view_dir $flow_dir/views
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $view_dir
load_stage 8_final

# CONSTRAINTS
# The timing model is written from a copy of the constraints without driving cells, which would otherwise be
# counted into every input arc of the model. The markers let the layout check find the warnings of reading.
set ::clock_tree_built 1
set sdc constraints/ketch_tsd_$mode.sdc
if {$::env(VIEW) eq "model"} {
  set fh [open $sdc]
  set lines [split [read $fh] "\n"]
  close $fh
  set sdc $view_dir/ketch_tsd_${mode}_undriven.sdc
  set fh [open $sdc w]
  foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
      puts $fh $line
    }
  }
  close $fh
}
puts "views: reading $sdc"
read_sdc $sdc
puts "views: constraints read"
source $platform/setRC.tcl

# EXTRACTION
# The kit's flow rules hold one model. The sign-off takes it as nominal and times its slow corner at maximum RC and
# its fast corner at minimum RC, with the capacitance times 1.12 and 0.88, so the views and reports do the same.
set spef $view_dir/ketch_tsd_${mode}_$corner.spef
read_routed_parasitics $spef
set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
if {$rc_scale != 1.0} {
  file rename -force $spef $spef.nominal
  puts [exec python3 scripts/scale_spef.py $spef.nominal $spef $rc_scale]
  file delete $spef.nominal
  read_spef $spef
}

# TIMING MODEL
if {$::env(VIEW) eq "model"} {
  file delete $view_dir/ketch_tsd_${mode}_$corner.spef
  write_timing_model -library_name ketch_tsd_$corner $view_dir/ketch_tsd_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef $view_dir/ketch_tsd.lef
    write_verilog $view_dir/ketch_tsd.v
  }
  exit
}

# SPEF AND SDC
# The hand-off SDC names no library, so that it serves every corner.
if {$mode eq "func"} {
  file rename -force $view_dir/ketch_tsd_${mode}_$corner.spef $view_dir/ketch_tsd_$corner.spef
} else {
  file delete $view_dir/ketch_tsd_${mode}_$corner.spef
}
if {$corner eq "slow"} {
  write_sdc $view_dir/ketch_tsd_${mode}_written.sdc
  set fh [open $view_dir/ketch_tsd_${mode}_written.sdc]
  set text [read $fh]
  close $fh
  file delete $view_dir/ketch_tsd_${mode}_written.sdc
  set fh [open $view_dir/ketch_tsd_$mode.sdc w]
  puts -nonewline $fh [regsub -all -line { -library \S+} $text ""]
  close $fh
}

# TIMING
# One report a session, in sections that the layout check reads.
set report [open $flow_dir/timing_${mode}_$corner.rpt w]
puts $report "section slack"
puts $report [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report "section limits"
puts $report [format "%s %s slew_violations %d capacitance_violations %d fanout_violations %d" $mode $corner \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report

set unconstrained $flow_dir/timing_${mode}_${corner}_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $unconstrained
set fh [open $unconstrained]
set lines [lsearch -all -inline -not [split [read $fh] "\n"] {}]
close $fh
# The list also holds input ports without loads, where no path ends, and ends that only a path delay limit
# times (the reset synchronizers' first stages), which the sign-off counts as constrained.
proc bounded {object} {
  foreach path [find_timing_paths -to $object -path_delay max] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      return 1
    }
  }
  return 0
}

set report [open $flow_dir/timing_${mode}_$corner.rpt a]
puts $report "section unconstrained"
set count(endpoint) 0
set count(bounded) 0
set count(input) 0
foreach line $lines {
  set line [string trim $line]
  if {[string match "Warning:*" $line]} {
    puts $report "warning $line"
    continue
  }
  set port [get_ports -quiet $line]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set kind input
  } elseif {$port ne ""} {
    set kind [expr {[bounded $port] ? "bounded" : "endpoint"}]
  } else {
    set pin [get_pins -quiet $line]
    set kind [expr {$pin ne "" && [bounded $pin] ? "bounded" : "endpoint"}]
  }
  puts $report "$kind $line"
  incr count($kind)
}
puts $report "unconstrained $count(endpoint) bounded $count(bounded) inputs $count(input)"
close $report

# PORT SLACK
# The worst slack through each interface's inputs and outputs, for the records' port budget rows.
proc worst_slack_through {from_or_to ports delay} {
  set worst ""
  if {$ports ne ""} {
    foreach path [find_timing_paths $from_or_to $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format "%.3f" $worst]
}

set report [open $flow_dir/timing_${mode}_${corner}_ports.rpt w]
foreach {interface pattern} {sample s_axis_* report m_axis_* apb apb_* scan scan_*} {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  puts $report [format "%s %s %s input_setup %s input_hold %s output_setup %s output_hold %s" $mode $corner $interface \
    [worst_slack_through -from $inputs max] [worst_slack_through -from $inputs min] \
    [worst_slack_through -to $outputs max] [worst_slack_through -to $outputs min]]
}
close $report

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 > $flow_dir/timing_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/timing_${mode}_${corner}_hold.rpt
set ::env(TIMING_NAME) ${mode}_$corner
if {[info exists ::env(HOOK_TIMING)] && $::env(HOOK_TIMING) ne ""} {
  source $::env(HOOK_TIMING)
}
