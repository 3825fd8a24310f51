# CLOCKS
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.234375 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan controls low, so that capture and shift paths through the scan muxes are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SAMPLE STREAM
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$core_outside -max 5.08 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 5.08 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# REPORT STREAM
set report_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.5 $report_outputs
set_output_delay {*}$core_outside -min 0.0 $report_outputs

# REGISTER PORT
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# The chains are idle in this mode. Each port gets its chain's clock and a fifth of the core period, so that a
# stitched chain has no unconstrained end. The APB domain's chain is the last one.
set apb_chain 31
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 1.5625 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 1.5625 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max 1.5625 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0.0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 1.5625 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports "scan_out\[$apb_chain\]"]

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous. Held data, Gray counts and synchronizer inputs must settle within one core period,
# so every path between the domains is bounded by 7.8125 ns without clock latency, and has no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer resolves any arrival time, so hold between the domains has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn assert asynchronously and release through a synchronizer in each domain. Assertion must reach
# every synchronizer within one core period.
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Assertion has no clock to hold against, and release is timed from the synchronizer output.
set_false_path -hold -from [get_ports {rst_n presetn}]
