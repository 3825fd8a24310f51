# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the scan muxes select the chains, every clock gate is held open, and test_mode bypasses the reset
# synchronizers, so that the chains shift through every register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# SCAN PORTS
# Each chain stays in one clock domain, and a scan port may serve either, so it gets both clocks.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 8.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$apb_outside -max 8.0 -add_delay $scan_inputs
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core_outside -max 8.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
set_output_delay {*}$apb_outside -max 8.0 -add_delay $scan_outputs
set_output_delay {*}$apb_outside -min 0.0 -add_delay $scan_outputs

# FUNCTIONAL PORTS
# The tester holds the functional ports during shift. They keep a fifth of the shift period against their own
# clock, so that no path is left unconstrained.
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core_outside -max 8.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 8.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CLOCK DOMAIN CROSSINGS
# The chains never cross between clk and pclk, and the functional crossings carry no shift data. They keep the
# functional bound of 7.8125 ns without clock latency, and no hold check.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer resolves any arrival time, so hold between the domains has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# With test_mode high the reset pins drive every register's reset directly. The tester holds them during shift,
# so they are bounded by one shift period without clock latency, and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The tester holds the resets for the whole shift, so there is no edge to hold against.
set_false_path -hold -from [get_ports {rst_n presetn}]
