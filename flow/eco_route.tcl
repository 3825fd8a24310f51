# Routing of an ECO's nets with every other wire held. The nets given have lost their wires, the cells given
# were placed or changed by the ECO. A scratch session from the DEF routes them (flow/eco_route_nets.tcl) and
# their wiring comes back into this database. Nets that the scratch session had to release, because a new
# cell sits on their Metal1 or Metal2 or their wires stood beside a violation, come back too where the router
# changed their wires, and are returned.
proc write_list {path names} {
  set fh [open $path w]
  foreach name $names {
    puts $fh $name
  }
  close $fh
}

proc read_names {path} {
  set names {}
  set fh [open $path]
  foreach line [split [read $fh] "\n"] {
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $fh
  return $names
}

proc route_held {nets cells tag} {
  set prefix $::flow_dir/$tag
  write_list ${prefix}_cells.txt $cells
  foreach name $nets {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The global router's incremental session may also take the wires of a net that lies in its way.
  set listed {}
  set unwired {}
  foreach name $nets {
    dict set listed $name 1
  }
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [dict exists $listed [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets [$net getName]
    lappend unwired [$net getName]
    puts "eco_route: [$net getName] has no wires and is routed too"
  }
  write_list ${prefix}_nets.txt $nets

  file delete ${prefix}_routed.def ${prefix}_released.txt ${prefix}_drc.rpt ${prefix}_routed_drc.rpt
  write_def ${prefix}_held.def

  set ::env(ECO_ROUTE_TAG) $tag
  if {[catch {exec {*}$::env(LAYOUT_BATCH) ${prefix}_route.log flow/eco_route_nets.tcl > ${prefix}_route.out 2>@1} message]} {
    error "eco_route: the routing session failed, see ${prefix}_route.log ($message)"
  }
  if {![file exists ${prefix}_routed.def] || ![file exists ${prefix}_routed_drc.rpt]} {
    error "eco_route: the routing session wrote no routed DEF or violation report, see ${prefix}_route.log"
  }
  set fh [open ${prefix}_routed_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $fh]]
  close $fh

  if {$violations == 0} {
    # Nets that the scratch session released come back only where the router changed their wires.
    puts [exec python3 scripts/def_wires.py --def ${prefix}_routed.def --nets ${prefix}_nets.txt \
      --compare ${prefix}_held.def --moved ${prefix}_moved.txt --tcl ${prefix}_wires.tcl]
    source ${prefix}_wires.tcl
  } else {
    # Where the scratch session cannot close, the nets are routed here on the global routes of this session,
    # and the router moves other wires as it must. Every net whose wiring then differs is listed. The patch's
    # own route has no global routes here and fails.
    puts "eco_route: $tag left $violations violations in the scratch session; routing in this session instead"
    set cell_count [llength [[block] getInsts]]
    detailed_route -output_drc ${prefix}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer
    if {[llength [[block] getInsts]] != $cell_count} {
      error "eco_route: the router added [expr {[llength [[block] getInsts]] - $cell_count}] cells, which no change list holds"
    }
    set fh [open ${prefix}_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $fh]]
    close $fh

    # A call that ends with a few violations left can be continued from its wires. Further calls are made while
    # the count falls, at most two.
    set calls 1
    set last_violations [expr {$violations + 1}]
    while {$violations > 0 && $violations < $last_violations && $calls < 3} {
      incr calls
      puts "eco_route: $tag left $violations violations; routing call $calls goes on from these wires"
      set last_violations $violations
      detailed_route -output_drc ${prefix}_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $::top_signal_layer
      if {[llength [[block] getInsts]] != $cell_count} {
        error "eco_route: the router added [expr {[llength [[block] getInsts]] - $cell_count}] cells, which no change list holds"
      }
      set fh [open ${prefix}_drc.rpt]
      set violations [regexp -all -line {^violation type:} [read $fh]]
      close $fh
    }
    if {$violations > 0} {
      error "eco_route: routing left $violations violations after $calls calls, listed in ${prefix}_drc.rpt"
    }
    write_def ${prefix}_routed.def
    puts [exec python3 scripts/def_wires.py --def ${prefix}_routed.def --nets ${prefix}_nets.txt \
      --compare ${prefix}_held.def --moved ${prefix}_moved.txt --tcl ${prefix}_wires.tcl]
  }
  set released [read_names ${prefix}_moved.txt]

  # Every net of two pins or more must be wired again.
  foreach name [concat $nets $released] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "eco_route: $name has no wire after the route"
    }
  }
  file delete ${prefix}_held.def ${prefix}_wires.tcl ${prefix}_routed.def
  puts "eco_route: $tag [llength $nets] nets routed, [llength $released] more moved by the router"
  return [concat $unwired $released]
}
