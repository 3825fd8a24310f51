# Chains are stitched by location after the first global placement. Each chain stays in one clock domain,
# runs up and down narrow columns of a strip of the core, and starts and ends at the south edge, where the
# scan pins are.
set scan_chain_count 32
set scan_column_width 20.0

set dbu [[block] getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock port reached back through clock gates, buffers and inverters.
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [[block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    error "stitch: [$inst getName] is clocked from '$domain', not clk or pclk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops_of($domain) [list $inst $x $y]
}
if {![info exists flops_of(clk)] || ![info exists flops_of(pclk)]} {
  error "stitch: no scan flop on clk or on pclk"
}
set flop_total [expr {[llength $flops_of(clk)] + [llength $flops_of(pclk)]}]

# The shift constraints give the last scan port alone to pclk, in both revisions, so the APB domain is one chain
# however many flops it has. Revision B's frequency registers make that chain longer than the core's.
set chains_of(pclk) 1
set chains_of(clk) [expr {$scan_chain_count - 1}]

# ORDER
# A domain's flops are cut into strips of equal count from west to east. A strip is cut into an even number of
# columns, taken north in the even columns and south in the odd ones.
proc by_x {a b} {
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

set strips {}
foreach domain {clk pclk} {
  set sorted [lsort -command by_x $flops_of($domain)]
  set count [llength $sorted]
  for {set strip 0} {$strip < $chains_of($domain)} {incr strip} {
    set first [expr {$strip * $count / $chains_of($domain)}]
    set last [expr {($strip + 1) * $count / $chains_of($domain) - 1}]
    set members [lrange $sorted $first $last]
    set west [lindex $members 0 1]
    set east [lindex $members end 1]
    set columns [expr {max(2, 2 * round(($east - $west) / (2 * $scan_column_width)))}]
    set column_width [expr {max(1.0, ($east - $west) / $columns)}]
    set column_members [lrepeat $columns {}]
    foreach flop $members {
      set column [expr {min($columns - 1, int(([lindex $flop 1] - $west) / $column_width))}]
      lset column_members $column [concat [lindex $column_members $column] [list $flop]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
      foreach flop [lsort -real -index 2 $direction [lindex $column_members $column]] {
        lappend order [lindex $flop 0]
      }
    }

    # A synchronizer's first stage never ends a chain, because its output would reach a port.
    set end [llength $order]
    while {$end > 0 && [regexp {[./]stage1\$} [[lindex $order [expr {$end - 1}]] getName]]} {
      incr end -1
    }
    if {$end == 0} {
      error "stitch: a chain of $domain holds synchronizer first stages only"
    }
    if {$end < [llength $order]} {
      set tail [lindex $order [expr {$end - 1}]]
      set order [lreplace $order [expr {$end - 1}] [expr {$end - 1}]]
      lappend order $tail
    }
    set centre [expr {($west + $east) / 2}]
    lappend strips [list $centre $domain $order]
  }
}

# The core domain's strips from west to east take the chain indices in the order of their scan_in pins from west
# to east. The APB domain takes the last indices.
proc pin_x {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set indices {}
set ordered_strips {}
set first_index 0
foreach domain {clk pclk} {
  set domain_indices {}
  for {set index $first_index} {$index < $first_index + $chains_of($domain)} {incr index} {
    lappend domain_indices [list $index [pin_x "scan_in\[$index\]"]]
  }
  lappend indices {*}[lsort -integer -index 1 $domain_indices]
  lappend ordered_strips {*}[lsort -real -index 0 [lsearch -all -inline -index 1 $strips $domain]]
  incr first_index $chains_of($domain)
}
set strips $ordered_strips

# STITCH
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

set scan_out_gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [[[block] findBTerm test_mode] getNet]
if {$test_mode_net eq "NULL"} {
  error "stitch: test_mode drives nothing"
}

set chain_lines {}
foreach strip $strips index_entry $indices {
  set index [lindex $index_entry 0]
  lassign $strip centre domain order

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The tied driver of scan_out goes. The port takes the last flop's output through an AND gate with test_mode,
  # so that it stays 0 in functional operation as the interface states.
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  set last [lindex $order end]
  set gate [odb::dbInst_create [block] $scan_out_gate_master "scan_out_gate_$index"]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  set gated_net [odb::dbNet_create [block] "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated_net
  $bterm connect $gated_net
  if {$old_net ne "NULL"} {
    set buffers {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old_net
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
  }
  lappend chain_lines [list $index $domain [llength $order] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
}

# Both modes' constraints give the last chain's ports the APB clock.
foreach line $chain_lines {
  if {[lindex $line 1] eq "pclk" && [lindex $line 0] != $scan_chain_count - 1} {
    error "stitch: the pclk chain took index [lindex $line 0], and the constraints expect [expr {$scan_chain_count - 1}]"
  }
}

# The chain list names flops as the netlist does, without the escapes of the database.
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "chain domain length first last"
foreach line [lsort -integer -index 0 $chain_lines] {
  puts $chain_file [join $line " "]
}
close $chain_file

# Tie cells left without a load go.
foreach inst [[block] getInsts] {
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
puts "stitch: $flop_total flops in $scan_chain_count chains, $chains_of(clk) on clk and $chains_of(pclk) on pclk"

# SCAN CONTROLS
# The flow leaves scan_en and test_mode free, so that the chains get hold repair with the functional paths and
# scan_en gets a buffer tree from design repair. Sign-off holds them by case analysis in each mode.
release_scan_controls
