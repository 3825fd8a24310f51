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
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $flow_dir/6_route_antenna_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $flow_dir/6_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer
check_antennas -report_file $flow_dir/6_route_antenna.rpt

stage_hook route
save_stage 6_route
