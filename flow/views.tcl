set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/ketch_tsd.tcl
file mkdir $view_dir

# LIBRARIES OF ONE CORNER
# Each corner is timed in a session of its own, so that no view takes delays of another corner.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_kit/lib/${sram_master}_$sram_corner.lib
read_db $flow_dir/8_final.odb

# CONSTRAINTS
# The timing model is written from a copy of the constraints without driving cells, which would otherwise be
# counted into every input arc of the model.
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
read_sdc $sdc
source $platform/setRC.tcl

# EXTRACTION
# The kit's flow rules hold one model, so every corner reads the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {$::env(VIEW) eq "model"} {
  write_timing_model -library_name ketch_tsd_$corner $view_dir/ketch_tsd_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef $view_dir/ketch_tsd.lef
    write_verilog $view_dir/ketch_tsd.v
  }
} else {
  write_spef $view_dir/ketch_tsd_$corner.spef
  if {$corner eq "slow"} {
    write_sdc $view_dir/ketch_tsd_$mode.sdc
  }

  # TIMING
  set report [open $flow_dir/timing_${mode}_$corner.rpt w]
  puts $report [format "%s %s setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
  puts $report [format "%s %s slew_violations %d capacitance_violations %d fanout_violations %d" $mode $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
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
}
