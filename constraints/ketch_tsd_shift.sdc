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
# Each chain stays in one clock domain. The APB domain's chain is the last one, and the core domain's chains take
# the others.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set apb_chain 31
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max 8.0 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 8.0 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max 8.0 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0.0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max 8.0 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports "scan_out\[$apb_chain\]"]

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

# RESETS
# The tester holds both resets inactive for the whole shift. The chains never cross between clk and pclk, and
# with scan_en high no functional crossing carries data, so this mode needs no exception.
set_case_analysis 1 [get_ports {rst_n presetn}]
