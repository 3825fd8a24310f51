source flow/setup.tcl
set tag $::env(ECO_ROUTE_TAG)

# A scratch session that routes the ECO's nets while every other wire stays exactly where it is. The router
# moves wires of other nets to make way, whatever their wire type, so each held net becomes a special net whose
# shapes are special wires, which the router never moves. The caller takes the routed nets' wiring back from
# the DEF that this session writes, or routes them itself where violations are left here.
read_def $flow_dir/${tag}_held.def
set tech [[ord::get_db] getTech]
set dbu [[block] getDbUnitsPerMicron]

proc read_list {path} {
  set names {}
  set fh [open $path]
  foreach line [split [read $fh] "\n"] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $fh
  return $names
}
set routed [read_list $flow_dir/${tag}_nets.txt]
set changed_cells [read_list $flow_dir/${tag}_cells.txt]

# CELLS PLACED BY THE ECO
# New cells sit on sites that release 1.0's wires may cross on Metal1 and Metal2, where their pins need room
# for a via. Nets with wires or vias there are not held, and the router moves what it must of them.
set bin_size [expr {10 * $dbu}]
set cell_bins {}
foreach name [dict keys $changed_cells] {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: cell $name is not in the layout"
  }
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
    for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
      dict lappend cell_bins $bx,$by $area
    }
  }
}

proc over_changed_cell {x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
    for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
      if {![dict exists $::cell_bins $bx,$by]} {
        continue
      }
      foreach area [dict get $::cell_bins $bx,$by] {
        lassign $area ax1 ay1 ax2 ay2
        if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD NETS
# A special wire is written as a path with a width, so a patch that is odd in both directions grows by one
# step of the manufacturing grid. The low shapes of held nets are kept by place, to find the nets that shut in
# a pin.
set grid [$tech getManufacturingGrid]
set low_layers [lmap name {Metal1 Metal2} {$tech findLayer $name}]
set low_shapes {}
set held_wires {}
set spans {}
set released {}
set held 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[dict exists $routed $name]} {
    error "eco_route: $name is to be routed but still has wires"
  }
  set rects {}
  set vias {}
  set low {}
  set box [$wire getBBox]
  dict set spans $name [expr {[$box dx] + [$box dy]}]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set x [expr {[$shape xMin] - [$origin xMin]}]
      set y [expr {[$shape yMin] - [$origin yMin]}]
      lappend vias [list $via $x $y]
      set layer [$via getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
      lappend rects [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    if {$layer in $low_layers} {
      lappend low [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set release 0
  foreach box $low {
    if {[over_changed_cell {*}$box]} {
      set release 1
      break
    }
  }
  if {$release} {
    lappend released $name
    continue
  }
  $wire detach
  dict set held_wires $name $wire
  foreach box $low {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
      for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
        dict lappend low_shapes $bx,$by [list $name {*}$box]
      }
    }
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
      incr x2 $grid
    }
    odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
  }
  foreach via $vias {
    odb::dbSBox_create $special_wire {*}$via NONE
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held, [dict size $routed] to route, [llength $released] released by cells placed under their Metal1 or Metal2"

# Held wires stay detached from their nets while special wires stand in for them.

# A released net gets its own wires back as ordinary wires, which the router keeps where it can and moves
# where it must.
proc release_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  set name [$net getName]
  $net clearSpecial
  [dict get $::held_wires $name] attach $net
  dict unset ::held_wires $name
  lappend ::released $name
  return 1
}

# Held nets with Metal1 or Metal2 within a micron of a pin.
proc nets_near_pin {iterm} {
  set halo $::dbu
  set box [$iterm getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  set names {}
  for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
    for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
      if {![dict exists $::low_shapes $bx,$by]} {
        continue
      }
      foreach entry [dict get $::low_shapes $bx,$by] {
        lassign $entry name sx1 sy1 sx2 sy2
        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          dict set names $name 1
        }
      }
    }
  }
  return [dict keys $names]
}

# ROUTE
set cells_before [llength [[block] getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Held nets keep the shapes that release 1.0 routed clean, but as separate special shapes a patch can read as a
# spacing or width fault of its own net or of two held nets. Such violations, which touch no routed net and
# no cell, are left out. A held net beside a violation of a routed net is released and the route runs again.
proc read_violations {report} {
  set violations {}
  set fh [open $report]
  set text [read $fh]
  close $fh
  foreach record [regexp -all -inline -line {^violation type:.*\n.*srcs:.*\n.*bbox.*$} $text] {
    regexp -line {srcs:(.*)$} $record -> sources
    set nets {}
    set others 0
    foreach word [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $word]} {
        lappend nets [string range $word 4 end]
      } else {
        incr others
      }
    }
    lappend violations [list $record $nets $others]
  }
  if {[llength $violations] != [regexp -all -line {^violation type:} $text]} {
    error "eco_route: $report holds violations in a form that this script does not read"
  }
  return $violations
}

proc is_held {name} {
  set net [[block] findNet $name]
  return [expr {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# The router stops where it finds a pin that it cannot enter, and names some of them in its log (the tool
# setup's hook reads them). Held nets near those pins are released and it starts again.
source $::env(HOOK_ECO_ROUTE)
set log $flow_dir/${tag}_route.log
set access_tries 0
# Where routed nets cannot get past each other or the grid, the held nets near the fault give way too, as the
# router would have moved them. The reach grows with each attempt. Long nets give way only from the third
# attempt on, since the router can move a long way of them.
proc held_nets_near {boxes reach longest} {
  set halo [expr {round($reach * $::dbu)}]
  set longest [expr {round($longest * $::dbu)}]
  set fault_bins {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
    lassign $area x1 y1 x2 y2
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
      for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
        dict lappend fault_bins $bx,$by $area
      }
    }
  }
  set names {}
  if {$fault_bins eq {}} {
    return $names
  }
  foreach net [[block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict get $::spans [$net getName]] > $longest} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        set sx1 [$box xMin]
        set sy1 [$box yMin]
        set sx2 [$box xMax]
        set sy2 [$box yMax]
        set hit 0
        for {set bx [expr {$sx1 / $::bin_size}]} {!$hit && $bx <= $sx2 / $::bin_size} {incr bx} {
          for {set by [expr {$sy1 / $::bin_size}]} {!$hit && $by <= $sy2 / $::bin_size} {incr by} {
            if {![dict exists $fault_bins $bx,$by]} {
              continue
            }
            foreach area [dict get $fault_bins $bx,$by] {
              lassign $area ax1 ay1 ax2 ay2
              if {$sx1 < $ax2 && $sx2 > $ax1 && $sy1 < $ay2 && $sy2 > $ay1} {
                set hit 1
                break
              }
            }
          }
        }
        if {$hit} {
          lappend names [$net getName]
          break
        }
      }
      if {[lindex $names end] eq [$net getName]} {
        break
      }
    }
  }
  return $names
}

set attempt 0
while 1 {
  incr attempt
  global_route -congestion_report_file $flow_dir/${tag}_congestion.rpt
  file delete $flow_dir/${tag}_drc.rpt
  set log_start [file size $log]
  if {[catch {detailed_route -output_drc $flow_dir/${tag}_drc.rpt -bottom_routing_layer Metal2 \
      -top_routing_layer $top_signal_layer {*}[tool_options eco_detailed_route]} message]} {
    if {![access_failure $message] || $access_tries == 6} {
      error $message
    }
    incr access_tries
    incr attempt -1
    set fh [open $log]
    seek $fh $log_start
    set text [read $fh]
    close $fh
    set count 0
    foreach pin [pins_without_access $text] {
      lassign $pin inst_name pin_name
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL"} {
        error "eco_route: the router names a pin of $inst_name, which is not in the layout"
      }
      foreach name [nets_near_pin [$inst findITerm $pin_name]] {
        incr count [release_net $name]
      }
    }
    if {$count == 0} {
      error "eco_route: pins without access, and no held net near them ($message)"
    }
    puts "eco_route: $count held nets near pins without access are released"
    continue
  }
  if {![file exists $flow_dir/${tag}_drc.rpt]} {
    error "eco_route: the router wrote no violation report"
  }
  set routed_faults {}
  set fault_boxes {}
  set held_faults 0
  set blocking {}
  foreach violation [read_violations $flow_dir/${tag}_drc.rpt] {
    lassign $violation record nets others
    set held_nets [lmap name $nets {expr {[is_held $name] ? $name : [continue]}}]
    if {$nets ne {} && $others == 0 && [llength $held_nets] == [llength $nets]} {
      incr held_faults
      continue
    }
    lappend routed_faults $record
    foreach name $held_nets {
      dict set blocking $name 1
    }
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $record -> x1 y1 x2 y2]} {
      error "eco_route: a violation without a box: $record"
    }
    lappend fault_boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  puts "eco_route: attempt $attempt left [llength $routed_faults] violations on routed nets and $held_faults between held shapes alone"
  if {$routed_faults eq {} || $attempt == 4} {
    break
  }
  foreach name [held_nets_near $fault_boxes [lindex {1 3 6} [expr {$attempt - 1}]] \
      [expr {$attempt < 3 ? 200 : 100000}]] {
    dict set blocking $name 1
  }
  if {[dict size $blocking] == 0} {
    break
  }
  foreach name [dict keys $blocking] {
    release_net $name
  }
  puts "eco_route: [dict size $blocking] held nets beside those violations are released"
}
set fh [open $flow_dir/${tag}_routed_drc.rpt w]
foreach record $routed_faults {
  puts $fh $record
}
close $fh

if {[llength [[block] getInsts]] != $cells_before} {
  error "eco_route: the router added [expr {[llength [[block] getInsts]] - $cells_before}] cells"
}
set fh [open $flow_dir/${tag}_released.txt w]
foreach name $released {
  puts $fh $name
}
close $fh
write_def $flow_dir/${tag}_routed.def
