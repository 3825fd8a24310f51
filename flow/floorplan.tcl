source flow/setup.tcl
load_netlist $::env(NETLIST)
read_constraints

# OUTLINE
set site_width 0.48
set row_height 3.78
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_x $core_margin_x
set core_y $core_margin_y
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# The kit's own pitches miss the cell grid, so the lower layers take the site and row pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# MACROS
# Positions are taken from the core's lower-left corner and put on the site and row grid.
proc place_sram {path x y orient} {
  set inst [find_macro $path]
  set x [expr {$::core_x + round($x / $::site_width) * $::site_width}]
  set y [expr {$::core_y + round($y / $::row_height) * $::row_height}]
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  return $inst
}

set sram_width 784.48
set sram_height 191.34

# Capture strip: two upright columns facing each other across the channel, pins to the channel.
set capture_east [expr {$sram_height + $capture_channel}]
set capture_width [expr {$capture_east + $sram_height}]
set capture_top [expr {floor(($core_height - $sram_width) / $row_height) * $row_height}]
place_sram u_capture/u_buf_0 0 $capture_top R90
place_sram u_capture/u_buf_1 0 0 R90
place_sram u_capture/u_buf_2 $capture_east $capture_top R270
place_sram u_capture/u_buf_3 $capture_east 0 R270

# Accumulator strip: four facing pairs stacked north to south, bank 2k above channel k with its pins
# down and bank 2k+1 below it mirrored. Pairs keep a gap between the banks that lie back to back. A core too low for that takes two columns of two pairs.
set pair_height_min [expr {2 * $sram_height + $bank_channel_min + $macro_gap}]
if {$core_height >= 4 * $pair_height_min} {
  set bank_columns 1
} else {
  set bank_columns 2
}
set pairs_per_column [expr {4 / $bank_columns}]
set pair_pitch [expr {floor($core_height / $pairs_per_column / $row_height) * $row_height}]
set bank_channel [expr {$pair_pitch - 2 * $sram_height - $macro_gap}]
set accumulator_width [expr {$bank_columns * $sram_width}]
set accumulator_x [expr {$core_width - $control_width - $accumulator_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  set column [expr {$pair / $pairs_per_column}]
  set level [expr {$pair % $pairs_per_column}]
  set x [expr {$accumulator_x + $column * $sram_width}]
  set pair_top [expr {$core_height - $level * $pair_pitch}]
  place_sram u_power/u_bank_[expr {2 * $pair}] $x [expr {$pair_top - $sram_height}] R0
  place_sram u_power/u_bank_[expr {2 * $pair + 1}] $x [expr {$pair_top - $pair_pitch + $macro_gap}] MX
}

# Replica store on the north edge over the middle of the engine array, pins down.
set array_x $capture_width
set array_width [expr {$accumulator_x - $array_x}]
if {$array_width < $sram_width} {
  error "floorplan: the engine array is $array_width um wide, too narrow for the replica store"
}
set replica_x [expr {$array_x + ($array_width - $sram_width) / 2}]
set replica_y [expr {floor(($core_height - $sram_height) / $row_height) * $row_height}]
place_sram u_corr/u_replica $replica_x $replica_y R0

# ROWS
# Rows end at a halo round each macro, and slivers too narrow for a useful cell go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# CHANNEL BLOCKAGES
# Partial blockages keep the channels open for the read registers at the macro pins and for routing.
proc partial_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [block] \
    [microns [expr {$::core_x + $x1}]] [microns [expr {$::core_y + $y1}]] \
    [microns [expr {$::core_x + $x2}]] [microns [expr {$::core_y + $y2}]]]
  $blockage setMaxDensity $::channel_density
  return $blockage
}
partial_blockage $sram_height 0 $capture_east $sram_width
partial_blockage $sram_height $capture_top $capture_east $core_height
for {set pair 0} {$pair < 4} {incr pair} {
  set column [expr {$pair / $pairs_per_column}]
  set level [expr {$pair % $pairs_per_column}]
  set x [expr {$accumulator_x + $column * $sram_width}]
  set pair_top [expr {$core_height - $level * $pair_pitch}]
  partial_blockage $x [expr {$pair_top - $pair_pitch + $sram_height}] [expr {$x + $sram_width}] [expr {$pair_top - $sram_height}]
}

# PINS
# Sample stream on the west edge in the capture strip's mid-height gap, report stream and register port on the
# east edge, clocks, resets and test on the south edge under the engine array with the clock root in the middle.
# The pin placer orders pins by the netlist, so revision B would get its own order. It takes the base block's
# pins instead, from the pin file that the base floorplan writes.
if {[info exists ::env(PIN_FILE)] && $::env(PIN_FILE) ne ""} {
  source $::env(PIN_FILE)
} else {
  set_io_pin_constraint -region left:[expr {$core_y + $sram_width + 20}]-[expr {$core_y + $capture_top - 20}] \
    -pin_names {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tready}
  set_io_pin_constraint -region right:[expr {$die_height / 2 + 20}]-[expr {$die_height - 60}] \
    -pin_names {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tready}
  set_io_pin_constraint -region right:60-[expr {$die_height / 2 - 20}] \
    -pin_names {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}
  set south_first [expr {$core_x + $array_x + 30}]
  set south_last [expr {$core_x + $accumulator_x - 30}]
  set clock_x [expr {$die_width / 2}]
  set_io_pin_constraint -region bottom:[expr {$clock_x - 60}]-[expr {$clock_x + 60}] \
    -pin_names {rst_n pclk presetn scan_en test_mode}
  set_io_pin_constraint -region bottom:$south_first-[expr {$clock_x - 80}] -pin_names {scan_in[*]}
  set_io_pin_constraint -region bottom:[expr {$clock_x + 80}]-$south_last -pin_names {scan_out[*]}
  place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0] -force_to_die_boundary
  place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2
}

# Each signal pin's layer, centre and size, for revision B.
set dbu [[block] getDbUnitsPerMicron]
set pin_file [open $flow_dir/2_floorplan_pins.tcl w]
foreach bterm [[block] getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
      puts $pin_file [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
        [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
    }
  }
}
close $pin_file

# SCAN FLOPS
# Flops become scan flops here, before the power grid, where the odb swap is safe.
source flow/scan.tcl

stage_hook floorplan
save_stage 2_floorplan
