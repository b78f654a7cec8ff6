# scan chains by location
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

# The clock domain of a flop is the clock gate nearest the root on its way back through buffers and gates, or the
# root itself.
proc clock_domain {inst} {
  set domain root
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm GATE] ne "NULL"} {
      set domain [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [$driver getITerms]] <= 6 && [$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $domain
}

# Hardened blocks split the level into columns, west of them and east of them. A chain snakes through each column
# apart, the west one from its east side and back to it, then the east one from its west side, so that it crosses the
# blocks twice for each domain and not in every row. In run top-20 the rows ran across the partition column, and the
# scan data and scan enable nets that crossed it, 600 um on met1 in the channels between partitions, reached 1.6 ns of
# slew at ss. A level without blocks is one column.
set ::column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "jet_finder"} {
    lappend ::column_edges [[$inst getBBox] xMin]
  }
}
proc column_of {x} {
  if {[llength $::column_edges] > 0 && $x >= [tcl::mathfunc::min {*}$::column_edges]} {
    return 1
  }
  return 0
}

proc snake {flops} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [column_of [lindex $flop 1]] $flop
  }
  set ordered {}
  foreach column [lsort -integer [dict keys $columns]] {
    lappend ordered {*}[snake_rows [dict get $columns $column] [expr {$column == 0 ? "-decreasing" : "-increasing"}]]
  }
  return $ordered
}

# A chain snakes through its flops in an even number of rows, east to west and back, so that it starts and ends at
# the east side, or west to east and back.
proc snake_rows {flops first} {
  set flops [lsort -integer -index 2 $flops]
  set y_low [lindex $flops 0 2]
  set y_high [lindex $flops end 2]
  set row_pitch [expr {20.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows [expr {max(2, 2 * int(round(($y_high - $y_low) / $row_pitch / 2.0)))}]
  set row_height [expr {max(1.0, double($y_high - $y_low + 1) / $rows)}]
  set ordered {}
  for {set row 0} {$row < $rows} {incr row} {
    set members {}
    foreach flop $flops {
      if {min($rows - 1, int(([lindex $flop 2] - $y_low) / $row_height)) == $row} {
        lappend members $flop
      }
    }
    if {$row % 2 == 0} {
      lappend ordered {*}[lsort -integer $first -index 1 $members]
    } else {
      lappend ordered {*}[lsort -integer [expr {$first eq "-decreasing" ? "-increasing" : "-decreasing"}] -index 1 $members]
    }
  }
  return [lmap flop $ordered { lindex $flop 0 }]
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# A flop whose data input comes straight from a port may be the first stage of a synchronizer, and no chain may end
# on one.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Where a chain passes from one clock domain to the next, a latch that is open while the clock of the flop before it
# is low holds the data for half a cycle, so that skew between the domains cannot break hold in shift.
proc lockup {flop data name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

# The scan enable reaches thousands of flops. Left as one net, it slows each timing update of repair_design so much
# that the top's never ended, so each run of 64 flops along the chains gets an inverter of its own and every eight of
# those share a driving inverter. Inverters, unlike buffers, stay through the placer's buffer removal.
proc scan_enable_tree {flops} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
  set groups {}
  set group {}
  foreach flop $flops {
    if {[llength $group] == 64 || ([llength $group] > 0 &&
        [column_of [lindex [[lindex $group 0] getLocation] 0]] != [column_of [lindex [$flop getLocation] 0]])} {
      lappend groups $group
      set group {}
    }
    lappend group $flop
  }
  lappend groups $group
  set leaves {}
  set first 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block $inverter "scan_enable_leaf_$first"]
    set output [odb::dbNet_create $block "scan_enable_$first"]
    [$leaf findITerm Y] connect $output
    foreach flop $group {
      [$flop findITerm SCE] connect $output
    }
    $leaf setLocation {*}[[lindex $group 0] getLocation]
    $leaf setPlacementStatus PLACED
    lappend leaves $leaf
    incr first [llength $group]
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  set groups {}
  set group {}
  foreach leaf $leaves {
    if {[llength $group] == 8 || ([llength $group] > 0 &&
        [column_of [lindex [[lindex $group 0] getLocation] 0]] != [column_of [lindex [$leaf getLocation] 0]])} {
      lappend groups $group
      set group {}
    }
    lappend group $leaf
  }
  lappend groups $group
  set first 0
  foreach group $groups {
    set driver [odb::dbInst_create $block $inverter "scan_enable_driver_$first"]
    set output [odb::dbNet_create $block "scan_enable_branch_$first"]
    [$driver findITerm A] connect $scan_enable
    [$driver findITerm Y] connect $output
    foreach leaf $group {
      [$leaf findITerm A] connect $output
    }
    $driver setLocation {*}[[lindex $group 0] getLocation]
    $driver setPlacementStatus PLACED
    incr first [llength $group]
  }
}

# flops by domain, the smallest domain first and each from south to north
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_domain $inst] [list $inst $x $y]
  }
}
set sequence {}
foreach size [lsort -integer -index 1 [lmap {domain flops} $domains { list $domain [llength $flops] }]] {
  set domain [lindex $size 0]
  foreach flop [lsort -integer -index 2 [dict get $domains $domain]] {
    lappend sequence [list {*}$flop $domain]
  }
}
set flop_count [llength $sequence]
puts "scan: $flop_count flops in [dict size $domains] clock domains"
set stitched {}

for {set part 0} {$part < $chain_count} {incr part} {
  set chain [expr {$first_chain + $part}]
  set members [lrange $sequence [expr {$part * $flop_count / $chain_count}] [expr {($part + 1) * $flop_count / $chain_count - 1}]]
  if {[llength $members] > 1500} {
    error "scan: chain $chain would hold [llength $members] flops"
  }

  # one snake for each domain in the chain
  set pieces {}
  foreach member $members {
    dict lappend pieces [lindex $member 3] [lrange $member 0 2]
  }
  set pieces [lmap {domain flops} $pieces { snake $flops }]

  set last [lindex $pieces end]
  set end [llength $last]
  while {[fed_by_port [lindex $last $end-1]]} {
    incr end -1
    if {$end == 0} {
      error "scan: chain $chain has no flop that may end it"
    }
  }
  lset pieces end [concat [lrange $last 0 $end-2] [lrange $last $end end] [lindex $last $end-1]]

  # stitch
  set previous [port_net "scan_in\[$chain\]"]
  set lockups 0
  foreach piece $pieces {
    foreach inst $piece {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q]]
      lappend stitched $inst
    }
    if {$lockups < [llength $pieces] - 1} {
      set previous [lockup $inst $previous "scan_lockup_${chain}_$lockups"]
      incr lockups
    }
  }

  # the RTL ties the scan output low until now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    set connected 0
    foreach iterm [$tie getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        incr connected
      }
    }
    if {$connected == 0} {
      odb::dbInst_destroy $tie
    }
  }
  puts "scan: chain $chain holds [llength $members] flops in [llength $pieces] clock domains with $lockups lockup\
    latches, from [[lindex $pieces 0 0] getName] to [[lindex $pieces end end] getName]"
}

scan_enable_tree $stitched
