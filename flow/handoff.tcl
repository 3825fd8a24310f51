source flow/setup.tcl
load_stage 8_final

# SUPPLY NETLIST
# The chip's LVS compares every cell and macro with its supply pins, so VDD and VSS are written as ports. The
# file gets its name only once it is whole, so that a session that stops leaves no netlist behind.
set netlist $::env(HANDOFF_NETLIST)
file delete $netlist $netlist.partial
write_verilog -include_pwr_gnd $netlist.partial
file rename $netlist.partial $netlist
