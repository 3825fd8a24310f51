source flow/setup.tcl
load_stage 3_pdn
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]

# READ REGISTERS
# A_DOUT drives at most 64 fF, so every register that it loads is put in front of its pin before global
# placement and held there, two rows deep where the pins face north or south. Detailed placement then makes
# them legal where they stand.
set dbu [[block] getDbUnitsPerMicron]
set core [[block] getCoreArea]
set row_height 3.78
set site_width 0.48
proc on_rows {value} {
  set origin [expr {[$::core yMin] / double($::dbu)}]
  return [expr {$origin + floor(($value - $origin) / $::row_height) * $::row_height}]
}
proc on_sites {value} {
  set origin [expr {[$::core xMin] / double($::dbu)}]
  return [expr {$origin + round(($value - $origin) / $::site_width) * $::site_width}]
}

set read_registers {}
foreach sram [[block] getInsts] {
  if {[[$sram getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$sram getBBox]
  set orient [$sram getOrient]
  foreach iterm [$sram getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {$register eq $sram || [[$load getMTerm] getName] ne "D"
          || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} {
        continue
      }
      set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
      set depth [expr {$bit % 2}]
      switch $orient {
        R0 - MY {
          set x [on_sites [expr {$pin_x - $width / 2}]]
          set y [on_rows [expr {[$box yMin] / double($dbu) - $macro_halo - (1 + $depth) * $row_height}]]
        }
        MX - R180 {
          set x [on_sites [expr {$pin_x - $width / 2}]]
          set y [on_rows [expr {[$box yMax] / double($dbu) + $macro_halo + (1 + $depth) * $row_height}]]
        }
        R90 - MXR90 {
          set x [on_sites [expr {[$box xMax] / double($dbu) + $macro_halo}]]
          set y [on_rows $pin_y]
        }
        default {
          set x [on_sites [expr {[$box xMin] / double($dbu) - $macro_halo - $width}]]
          set y [on_rows $pin_y]
        }
      }
      $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $register setPlacementStatus LOCKED
      lappend read_registers $register
    }
  }
}
puts "place: [llength $read_registers] read registers held at their macro pins"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# SCAN CHAINS
source flow/stitch.tcl

# The legalizer takes a partial blockage as a full one and would empty the macro channels, so the channel
# blockages go once global placement has spread the cells.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement

# DESIGN RULES
# Every switching port gets its own buffer at the pin.
buffer_ports -inputs -outputs
repair_design
detailed_placement

# SETUP REPAIR
# Clocks are ideal until the tree is built, at the slow corner with derates and uncertainty.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $flow_dir/4_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_dir/4_place_setup_paths.rpt

stage_hook place
save_stage 4_place
