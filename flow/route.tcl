source flow/setup.tcl
load_stage 5_cts
set ::clock_tree_built 1
read_constraints
release_scan_controls

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# GLOBAL ROUTE
# Metal2 is kept the emptiest, since pin access and the rail vias crowd it, and the detailed route then runs
# in about half the time of an even derate.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $flow_dir/6_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The incremental routes can take a repaired net round a detour, where its new driver is too weak (a buf_1
# driving 390 fF on the accumulator read path), or a clock net round one, which moves its leaves' arrivals. So
# setup, hold and the limits get further rounds on the updated routes, three at most.
set round 0
while {$round < 3 && ([sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0.0)} {
  incr round
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/6_route_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# GATE TO DETAILED ROUTING
# Global routing stops by itself on overflow. Detailed routing takes most of the stage, so it runs only on a
# global route whose timing is nearly met.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set report [open $flow_dir/6_route_global.rpt w]
puts $report [format "global_route setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $setup_slack [sta::total_negative_slack -max] $hold_slack [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/6_route_global_setup.rpt
report_checks -path_delay min -group_path_count 5 > $flow_dir/6_route_global_hold.rpt
if {$setup_slack < -$global_route_setup_limit || $hold_slack < -$global_route_hold_limit} {
  error [format "route: setup %.3f ns and hold %.3f ns at global route, beyond -%.2f and -%.2f" \
    $setup_slack $hold_slack $global_route_setup_limit $global_route_hold_limit]
}

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $flow_dir/6_route_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/6_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer
set fh [open $flow_dir/6_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $fh]]
close $fh
if {$violations > 0} {
  error "route: detailed routing left $violations violations, listed in $flow_dir/6_route_drc.rpt"
}
check_antennas -report_file $flow_dir/6_route_antenna.rpt

stage_hook route
save_stage 6_route
