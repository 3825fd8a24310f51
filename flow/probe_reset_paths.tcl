# Times the two reset pin paths that the minimum reset length and the reset order rest on (specification, section
# Resets) on the final layout, with the sign-off's extraction. PROBE_SPEF names the SPEF of the corner in CORNER.
source flow/setup.tcl
load_stage 8_final
set ::clock_tree_built 1
read_sdc constraints/ketch_tsd_func.sdc
read_spef $::env(PROBE_SPEF)

# PIN LOOKUP
proc probe_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "probe: no pin $name"
    exit 1
  }
  return $pin
}

# Synthesis appends the cell type to a register's name, so the register is found by the net that it drives.
proc register_pin {net pin_name} {
  set driver {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
    if {[get_property $pin direction] eq "output"} {
      lappend driver $pin
    }
  }
  if {[llength $driver] != 1} {
    puts "probe: no register drives $net"
    exit 1
  }
  return [probe_pin [get_full_name [get_cells -of_objects $driver]]/$pin_name]
}

# PATH REPORT
# Both paths start at time zero: the reset ports have no input delay.
proc report_path {label args} {
  set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    puts "probe: $label, no path"
    exit 1
  }
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 {*}$args \
    -format full_clock_expanded -fields {input_pins cap slew fanout net} -digits 4
  set worst [lindex $ends 0]
  puts "probe: $label [sta::format_time [$worst data_arrival_time] 4] ns to [get_full_name [$worst pin]],\
    $::env(CORNER)"
}

# RESET PINS TO THE OTHER DOMAIN'S SYNCHRONIZER
# The minimum reset length rests on presetn reaching the core's view of the APB reset, and the order of a core
# reset on rst_n reaching the APB domain's view of it. Both are port-to-register paths under the reset ports'
# maximum delay.
set apb_view_input [register_pin u_apb_reset_clk_sync.stage1 D]
report_path "presetn to the core's synchronizer" -from [get_ports presetn] -to $apb_view_input
set core_view_input [register_pin u_core_reset_pclk_sync.stage1 D]
report_path "rst_n to the APB domain's synchronizer" -from [get_ports rst_n] -to $core_view_input
