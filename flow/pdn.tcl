source flow/setup.tcl
load_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set dbu [[block] getDbUnitsPerMicron]
set core_x [expr {[[[block] getCoreArea] xMin] / double($dbu)}]
set tm1_offset [expr {$strap_tm1_pitch / 4}]

# CAPTURE MACRO GRIDS
# The capture macros stand upright, so their Metal4 supply pins run east-west and a Metal5 strap of the core
# grid can miss them. Each gets Metal5 straps running north-south instead, at a fifth of the TopMetal1 pitch,
# so that every pin piece is crossed, also the short ones near the pin edge, and every fifth strap lies under a
# TopMetal1 strap of its own net. Metal5 is made vertical for this pass alone, since the grid builder draws
# straps in the preferred direction of their layer.
set macro_strap_pitch [expr {$strap_tm1_pitch / 5}]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
$metal5 setDirection VERTICAL
foreach path {u_capture/u_buf_0 u_capture/u_buf_1 u_capture/u_buf_2 u_capture/u_buf_3} {
  set inst [find_macro $path]
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set first [expr {$core_x + $tm1_offset + ($strap_tm1_width - $macro_strap_width) / 2}]
  set offset [expr {fmod($first - $left + 100 * $macro_strap_pitch, $macro_strap_pitch)}]
  set grid capture_[string map {/ _} $path]
  define_pdn_grid -macro -name $grid -instances [list [$inst getName]] -starts_with POWER
  add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
}
pdngen
$metal5 setDirection HORIZONTAL
pdngen -reset

# CORE GRID
# Rails on Metal1 follow the rows and are fed straight from TopMetal1, which also carries the block's supply
# pins. The core has no Metal5 straps. Tied down to the rail below it, a strap stacks vias on Metal2 to Metal4
# along its whole length, which no vertical route can cross, and untied it feeds nothing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# FLAT MACROS
# Metal5 straps at a seventh of the core pitch cross the short supply pin pieces near the pin edge too, and
# every seventh one coincides with a core strap of its own net.
set core_y [expr {[[[block] getCoreArea] yMin] / double($dbu)}]
set flat_strap_pitch [expr {$strap_m5_pitch / 7}]
foreach path {u_corr/u_replica u_power/u_bank_0 u_power/u_bank_1 u_power/u_bank_2 u_power/u_bank_3
              u_power/u_bank_4 u_power/u_bank_5 u_power/u_bank_6 u_power/u_bank_7} {
  set inst [find_macro $path]
  set bottom [expr {[[$inst getBBox] yMin] / double($dbu)}]
  set offset [expr {fmod($core_y + $strap_m5_offset - $bottom + 100 * $flat_strap_pitch, $flat_strap_pitch)}]
  set grid flat_[string map {/ _} $path]
  define_pdn_grid -macro -name $grid -instances [list [$inst getName]] -starts_with POWER
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_m5_width -pitch $flat_strap_pitch -offset $offset
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

# UPRIGHT MACROS
define_pdn_grid -existing -name capture_straps
add_pdn_connect -grid capture_straps -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $flow_dir/3_pdn_$net.rpt
}

stage_hook pdn
save_stage 3_pdn
