# gatesyn script: gatesyn tools/synth.tcl OUT_DIR FILE_LIST TOP PARAMETERS
lassign $argv out_dir file_list top parameters

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count 8

# LIBRARIES AT THE SLOW CORNER
# The views are those of sign-off: the flow platform's cells, and the kit's SRAM Liberty.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_kit/lib/${sram}_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Scan flops come in the layout, and delay cells only with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# DESIGN
set fh [open $file_list]
set files [split [string trim [read $fh]] "\n"]
close $fh
set options [list -top $top]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$files

# The outline is fixed from this netlist, so every register of the RTL stays, also constant and equal ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Units stay apart for the counts by unit, and the netlist is written flat with their paths.
set_keep_hierarchy -as_named {u_capture/x u_corr/x u_power/x u_order/x u_cancel/x u_ctrl/x u_derot/x}
link_design $top

read_sdc -read_dir /opt/signoff constraints/ketch_tsd_func.sdc

# Clock gates and synchronizers are kept as instantiated, an always-enabled gate too.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort medium
report_results
write_netlist -flat -paths $out_dir/ketch_tsd.v

# CELL COUNTS BY UNIT
# Macros are counted apart, since utilization is taken over the standard cells alone.
set units {u_capture u_corr u_power u_order u_cancel u_ctrl u_derot top total}
foreach unit $units {
  set cells($unit) 0
  set flops($unit) 0
  set area($unit) 0.0
}
foreach cell [all_registers -cells] {
  set register([get_full_name $cell]) 1
}
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set cell_area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set unit [lindex [split $name ./] 0]
  if {$unit ni $units} {
    set unit top
  }
  foreach key [list $unit total] {
    incr cells($key)
    set area($key) [expr {$area($key) + $cell_area}]
    if {[info exists register($name)]} {
      incr flops($key)
    }
  }
}

set fh [open $out_dir/cell_counts.txt w]
puts $fh [format "%-10s %8s %8s %12s" unit cells flops area_um2]
foreach unit $units {
  puts $fh [format "%-10s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}
puts $fh [format "%-10s %8d %8s %12.1f" macros $macros - $macro_area]
close $fh
