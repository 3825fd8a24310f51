set flow_dir $::env(FLOW_DIR)
source flow/ketch_tsd.tcl

# LIBRARIES
# Views are those that sign-off reads: the flow platform's LEF and cell Liberty, and the kit's own SRAM
# Liberty, whose read-data capacitance limit is in the right unit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef

# A session given CORNER reads that corner alone, as sign-off times each corner apart. The others read the slow
# and the fast corner together.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  read_liberty -corner $corner $sram_kit/lib/${sram_master}_[dict get $sram_corners $corner].lib
}

proc load_netlist {netlist} {
  read_verilog $netlist
  link_design ketch_tsd
}

proc load_stage {name} {
  read_db $::flow_dir/$name.odb
}

proc read_constraints {{mode func}} {
  read_sdc constraints/ketch_tsd_$mode.sdc
  source $::platform/setRC.tcl
}

# The extraction reaches the timer through its SPEF, which is kept beside the stage.
proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Both modes' paths are timed together: scan_en and test_mode are left free.
proc release_scan_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
  write_verilog $::flow_dir/$name.v
}

# Options of the layout tool for one command or one use of it, beyond OpenROAD's own, if the tool setup names them.
proc tool_options {name} {
  set variable [string toupper $name]_OPTIONS
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return {}
}

# A hook of the layout tool for this stage, if the tool setup names one.
proc stage_hook {name} {
  set variable HOOK_[string toupper $name]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    source $::env($variable)
  }
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# The SRAM instance of one wrapper, whatever separator synthesis put between the levels.
proc find_macro {path} {
  set pattern "^[string map {/ {[./]}} $path]\[./\]u_macro$"
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $path matches [llength $found] instances of $::sram_master"
  }
  return [lindex $found 0]
}
