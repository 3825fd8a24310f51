source flow/setup.tcl
source flow/eco_route.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
release_scan_controls

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set db [ord::get_db]
set dbu [[block] getDbUnitsPerMicron]

# START STATE
# Every cell of the start layout keeps its place. Fill goes first, so that new cells find the free sites, and
# comes back in the final stage.
remove_fillers
set start_cells {}
set kept_cells {}
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst isDoNotTouch]} {
    lappend kept_cells $inst
    $inst setDoNotTouch 0
  }
}

# PATCH
# The patch names nets of the new netlist ("new NAME"), constants, ports and pins of start cells. Its cells and
# nets take the prefix eco_, since the start layout already uses the new netlist's generated names for other
# logic.
set patch_lines {}
set fh [open $::env(ECO_PATCH)]
foreach line [split [read $fh] "\n"] {
  if {[string trim $line] ne ""} {
    lappend patch_lines $line
  }
}
close $fh

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# Drivers of nets that lose a load may be left driving nothing, and are looked at once the patch is in.
set sweep_candidates {}
proc note_drivers {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend ::sweep_candidates [[$iterm getInst] getName]
    }
  }
}

# Names of the database escape the brackets of a bit select within an instance name, as the netlist writer does.
proc escaped {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [escaped $name]]
  }
  return $inst
}

proc patch_net {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net_name "eco_$name"
      set net [[block] findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
      }
      return $net
    }
    const {
      set net_name "eco_const$name"
      set net [[block] findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $net_name]
        set master [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create [block] [$::db findMaster $master] "eco_tie$name"]
        [$tie findITerm [expr {$name eq "1" ? "L_HI" : "L_LO"}]] connect $net
      }
      return $net
    }
    port {
      set bterm [[block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: port $name is not in the start layout"
      }
      return [$bterm getNet]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: cell $name is not in the start layout"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "eco_[string map {$ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: unknown net reference $reference"
}

# The scan flop of the layout for each plain flop of synthesis, as the scan insertion swapped them.
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

# New registers are made first, so that cones can read them.
set new_registers {}
set removed_registers {}
foreach line $patch_lines {
  switch -- [lindex $line 0] {
    register {
      lassign $line kind name master data peers
      if {![dict exists $scan_twin $master]} {
        error "eco: no scan flop for $master"
      }
      set inst [odb::dbInst_create [block] [$db findMaster [dict get $scan_twin $master]] [escaped $name]]
      lappend new_registers [list $inst $data $peers]
    }
    removed {
      set inst [find_inst [lindex $line 1]]
      if {$inst eq "NULL"} {
        error "eco: removed register [lindex $line 1] is not in the start layout"
      }
      lappend removed_registers $inst
    }
  }
}

set new_cells {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master connections
  set inst [odb::dbInst_create [block] [$db findMaster $master] "eco_$name"]
  if {$inst eq "NULL"} {
    error "eco: could not make eco_$name ($master)"
  }
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin reference
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# ENDPOINTS
set endpoint_count 0
foreach line $patch_lines {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line kind name pin reference
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint cell $name is not in the start layout"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  note_drivers [$iterm getNet]
  $iterm disconnect
  set net [patch_net $reference]
  $iterm connect $net
  touch $net
  incr endpoint_count
}

foreach entry $new_registers {
  lassign $entry inst data peers
  set net [patch_net $data]
  [$inst findITerm D] connect $net
  touch $net
}

# PLACEMENT
# A new cell starts at the mean place of the start cells that it connects to, through new cells if need be, and
# the legalizer then moves it to free sites nearby. Start cells are locked meanwhile.
# What a clock net hangs from, through buffers and inverters: a clock gate or a clock port.
proc clock_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_*lgcp_* [[$driver getMaster] getName]]} {
      return "gate [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set placing [concat $new_cells [lmap entry $new_registers {lindex $entry 0}]]
foreach inst $placing {
  set centre($inst) {}
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $placing {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[info exists centre($other_inst)]} {
          if {$centre($other_inst) ne {}} {
            lassign $centre($other_inst) x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [inst_centre $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {$xs ne {}} {
      set centre($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach entry $new_registers {
  lassign $entry inst data peers
  if {$centre($inst) eq {}} {
    set centre($inst) [inst_centre [[block] findInst [lindex $peers 0]]]
  }
}
foreach inst $placing {
  if {$centre($inst) eq {}} {
    error "eco: no place found for [$inst getName]"
  }
  lassign $centre($inst) x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}

# CLOCK, RESET AND SCAN OF NEW REGISTERS
# A new register takes the reset and scan enable of its nearest peer (a start register with its clock and reset
# in the new netlist), and a place in the peer's scan chain right after it. Its clock comes from a leaf of the
# peers' tree near it that drives fewer than the kit's eight sinks. Where none lies within reach, the new
# registers get leaf buffers of their own, eight at most each, on a branch of the same tree that has room.
proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net's loads that carry the scan chain on: scan inputs, scan-out gates, and buffers that lead only to those.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found $iterm
    } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      lappend found $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set next "NULL"
      foreach candidate [$inst getITerms] {
        if {[$candidate getIoType] eq "OUTPUT"} {
          set next [$candidate getNet]
        }
      }
      if {$next ne "NULL"} {
        set carried [llength [scan_loads $next]]
        if {$carried > 0 && $carried == [llength [$next getITerms]] - 1} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

set clock_reach [microns 60.0]
set clock_changes {}
set leafless {}
foreach entry $new_registers {
  lassign $entry inst data peers
  set nearest ""
  set leaf ""
  foreach peer_name $peers {
    set peer [find_inst $peer_name]
    if {$peer eq "NULL"} {
      continue
    }
    set d [distance $inst $peer]
    if {$nearest eq "" || $d < $nearest_distance} {
      set nearest $peer
      set nearest_distance $d
    }
    set clock [[$peer findITerm CLK] getNet]
    if {$d <= $clock_reach && [sink_count $clock] < $clock_sinks_per_leaf && ($leaf eq "" || $d < $leaf_distance)} {
      set leaf $clock
      set leaf_distance $d
    }
  }
  if {$nearest eq ""} {
    error "eco: no peer of [$inst getName] is in the start layout"
  }
  [$inst findITerm RESET_B] connect [[$nearest findITerm RESET_B] getNet]
  [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  touch [[$nearest findITerm RESET_B] getNet]
  touch [[$nearest findITerm SCE] getNet]
  if {$leaf ne ""} {
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    lappend clock_changes [list [$inst getName] [$leaf getName] [format %.1f [expr {$leaf_distance / double($dbu)}]]]
  } else {
    dict lappend leafless [[[$nearest findITerm CLK] getNet] getName] $inst
  }

  set peer_output [[$nearest findITerm Q] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create [block] "eco_[string map {$ _} [$inst getName]]_Q"]
    [$inst findITerm Q] connect $output
  }
  foreach load [scan_loads $peer_output] {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm SCD] connect $peer_output
  touch $peer_output
  touch $output
}

# New leaf buffers, for registers grouped by the leaf of their nearest peer and cut into eights from west to east.
proc by_x {a b} {
  return [expr {[lindex [inst_centre $a] 0] < [lindex [inst_centre $b] 0] ? -1 : 1}]
}
set leaf_count 0
dict for {peer_leaf_name members} $leafless {
  set peer_leaf [[block] findNet $peer_leaf_name]
  set peer_buffer [driver_of $peer_leaf]
  if {$peer_buffer eq ""} {
    error "eco: the clock leaf $peer_leaf_name has no buffer"
  }
  set master [$peer_buffer getMaster]
  set members [lsort -command by_x $members]
  for {set first 0} {$first < [llength $members]} {incr first $clock_sinks_per_leaf} {
    set group [lrange $members $first [expr {$first + $clock_sinks_per_leaf - 1}]]
    set xs {}
    set ys {}
    foreach inst $group {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # The branch: the input net of the nearest leaf buffer of the same tree whose driver has room.
    set branch ""
    foreach candidate [[block] getInsts] {
      if {[$candidate getMaster] ne $master} {
        continue
      }
      set input [[$candidate findITerm A] getNet]
      if {$input eq "NULL" || [sink_count $input] >= $clock_sinks_per_leaf} {
        continue
      }
      set output [[$candidate findITerm X] getNet]
      if {$output eq "NULL" || [clock_source $output] ne [clock_source $peer_leaf]} {
        continue
      }
      lassign [inst_centre $candidate] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$branch eq "" || $d < $branch_distance} {
        set branch $input
        set branch_distance $d
      }
    }
    if {$branch eq ""} {
      error "eco: no branch of the clock of $peer_leaf_name has room for a leaf"
    }
    incr leaf_count
    set buffer [odb::dbInst_create [block] $master "eco_clock_leaf_$leaf_count"]
    set leaf [odb::dbNet_create [block] "eco_clock_$leaf_count"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $leaf
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    touch $branch
    touch $leaf
    foreach inst $group {
      [$inst findITerm CLK] connect $leaf
      lappend clock_changes [list [$inst getName] [$leaf getName] [format %.1f [expr {$branch_distance / double($dbu)}]]]
    }
  }
}

# REMOVED REGISTERS
# The chain closes over a removed register: what it fed in the chain takes its scan input.
proc place_of {inst} {
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

set removed_cells {}
foreach inst $removed_registers {
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] [place_of $inst]]
  set scan_input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach load [scan_loads $output] {
      $load disconnect
      $load connect $scan_input
    }
    touch $output
  }
  touch $scan_input
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      note_drivers [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# DEAD LOGIC
# Cells whose outputs no longer reach a load go, and so do the antenna diodes on their nets.
proc is_load {iterm} {
  return [expr {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::diode_cell}]
}

while {$sweep_candidates ne {}} {
  set name [lindex $sweep_candidates end]
  set sweep_candidates [lrange $sweep_candidates 0 end-1]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $diode_cell} {
    continue
  }
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set used 1
    }
    foreach other [$net getITerms] {
      if {[is_load $other]} {
        set used 1
      }
    }
  }
  if {$outputs == 0 || $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm getIoType] eq "INPUT"} {
      note_drivers [$iterm getNet]
    }
  }
  lappend removed_cells [list [$inst getName] [$master getName] [place_of $inst]]
  odb::dbInst_destroy $inst
}

set removed_diodes 0
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driven [expr {[llength [$net getBTerms]] > 0}]
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driven 1
    } elseif {[is_load $iterm]} {
      incr loads
    } else {
      lappend diodes [$iterm getInst]
    }
  }
  if {!$driven || $loads == 0} {
    foreach diode $diodes {
      odb::dbInst_destroy $diode
      incr removed_diodes
    }
  }
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Every input of a cell must still be driven.
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driven [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driven 1
      }
    }
    if {!$driven} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is left undriven on [$net getName]"
    }
  }
}

global_connect

# LEGALIZE
# Start cells are locked, so that only new cells move to legal sites.
set statuses {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement -verbose

# DESIGN RULES
# Fanout, slew and capacitance on the nets that the patch loaded more heavily. Start cells are neither resized
# nor moved, so the repair buffers those nets. Nets that the patch did not touch keep release 1.0's wires, which
# the sign-off passed, so the repair leaves them alone.
estimate_parasitics -placement
set start_insts {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend start_insts $inst
  }
}
set_dont_touch $start_insts
set untouched_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouched_nets $net
  }
}
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
foreach net $untouched_nets {
  $net setDoNotTouch 0
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}

# CHANGE LIST
# Any start cell that is gone, resized or moved, and every new cell, with the nets it touches.
set report [open $flow_dir/7_function_change.rpt w]
set added 0
set resized 0
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set place [format "%.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {![dict exists $start_cells $name]} {
    incr added
    puts $report "added $name [[$inst getMaster] getName] $place"
  } else {
    lassign [dict get $start_cells $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      puts $report "resized $name $master [[$inst getMaster] getName] $place"
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
      puts $report "moved $name $place"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![dict exists $start_cells $name]} {
      touch [$iterm getNet]
    }
  }
}
foreach entry $removed_cells {
  puts $report "removed [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}
foreach entry $clock_changes {
  puts $report "clocked [join $entry { }]"
}

# ROUTING
# Every net whose pins changed or moved is routed again, with every other wire held where it is.
set added_names {}
foreach inst [[block] getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added_names [$inst getName]
  }
}
write_list $flow_dir/7_function_added.txt $added_names
set routed_names {}
foreach name [dict keys $touched] {
  if {[[block] findNet $name] ne "NULL"} {
    lappend routed_names $name
  }
}
set released [route_held $routed_names $added_names 7_function_route]
foreach name [concat $routed_names $released] {
  puts $report "rerouted $name"
}
write_list $flow_dir/7_function_rerouted.txt [concat $routed_names $released]
set rerouted [expr {[llength $routed_names] + [llength $released]}]
puts $report [format "summary added %d removed %d resized %d moved %d endpoints %d removed_diodes %d nets_rerouted %d nets_moved %d" \
  $added [llength $removed_cells] $resized $moved $endpoint_count $removed_diodes $rerouted [llength $released]]
close $report
puts [format "eco: %d cells added, %d removed, %d resized, %d moved, %d endpoints, %d nets routed again (%d of them other nets that the router moved)" \
  $added [llength $removed_cells] $resized $moved $endpoint_count $rerouted [llength $released]]

write_db $flow_dir/7_function.odb
write_verilog $flow_dir/7_function.v
