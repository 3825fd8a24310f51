# Opens, dead ends and loops in the routed wires, by the router's own check_wiring.
set faults [check_wiring]
set report [open $::env(FLOW_DIR)/8_final_layout.rpt a]
puts $report "section wiring"
puts $report "check_wiring faults $faults"
close $report
