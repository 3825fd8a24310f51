# Times one hold path of the final layout with the flow's own extraction, for comparison with the sign-off's
# report of the same path (record Closure of both revisions). PROBE_MODE names the mode, PROBE_PIN the endpoint.
# The scan enable is timed first under the mode's case analysis and then left free.
source flow/setup.tcl
load_stage 8_final
set ::clock_tree_built 1
set mode $::env(PROBE_MODE)
read_sdc constraints/ketch_tsd_$mode.sdc
source $platform/setRC.tcl
read_spef $flow_dir/views/ketch_tsd_$::env(CORNER).spef
set pin [get_pins $::env(PROBE_PIN)]
if {[llength $pin] != 1} {
  puts "probe: no pin $::env(PROBE_PIN)"
  exit 1
}
puts "probe: $mode $::env(CORNER), scan enable under case analysis"
report_checks -path_delay min -to $pin -format full_clock_expanded -fields {cap slew fanout} -digits 4
unset_case_analysis [get_ports scan_en]
puts "probe: $mode $::env(CORNER), scan enable free"
report_checks -path_delay min -to $pin -format end -digits 4
