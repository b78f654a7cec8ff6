# Holds a placed database and the flow settings to the floorplan and scan targets of the specification.
# openroad -exit scripts/check_floorplan.tcl with LEVEL, DATABASE and CONFIG in the environment.

set level $::env(LEVEL)
set failures 0

proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr failures
  }
}

# flow settings
set settings [dict create]
set config [open $::env(CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

proc setting {key} {
  global settings
  if {[dict exists $settings $key]} {
    return [dict get $settings $key]
  }
  return ""
}

if {$level eq "jet_finder"} {
  set top_layer met4
  set chain_count 4
} else {
  set top_layer met5
  set chain_count 4
}
verdict routing_layer [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], specified $top_layer"
verdict scan_chain_setting [expr {[setting SCAN_CHAINS] eq $chain_count}] "SCAN_CHAINS [setting SCAN_CHAINS], specified $chain_count"

read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# pin sides
proc side_of {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$x1 < 2.0} { return west }
  if {$x2 > $die_width - 2.0} { return east }
  if {$y1 < 2.0} { return south }
  if {$y2 > $die_height - 2.0} { return north }
  return inside
}

if {$level eq "jet_finder"} {
  set sides {
    grid_* west
    cand_* east seed_threshold* east partition_index* east clk east rst_n east
    scan_* east
  }
} else {
  set sides {
    lane_* west
    cand_* east
    trig_accept north ro_* north s_axi_* north axi_phase north
    clk south rst_n south axi_rst_n south
    scan_* south test_mode south mbist_* south
  }
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set side [side_of $bterm]
  if {$expected eq "" || $side ne $expected} {
    lappend wrong "$name:$side"
  } else {
    incr placed
  }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$placed pins on their sides, wrong: [lrange $wrong 0 9]"

# Each partition port but the clock joins one cell, its buffer or a delay cell ahead of it, within 15 um of its pin,
# so that no wire of the partition that the top does not see joins the top's wire on the pin's layer.
if {$level eq "jet_finder"} {
  set far {}
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set iterms [[$bterm getNet] getITerms]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : ""}]
    if {$inst eq ""} {
      lappend far "[$bterm getName]:[llength $iterms]_cells"
      continue
    }
    set pin [$bterm getBBox]
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0, \
      ([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0)}]
    set distance [ord::dbu_to_microns [expr {round($distance)}]]
    if {$distance > 15.0} {
      lappend far [format "%s:%.1f" [$bterm getName] $distance]
    } else {
      incr buffered
    }
  }
  verdict port_buffers [expr {[llength $far] == 0}] "$buffered ports with one cell within 15 um, others: [lrange $far 0 9]"
}

# pins and wires stay at or below the top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] eq "SIGNAL"} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {[llength $high] == 0}] "signal pins above $top_layer: [lrange $high 0 9]"

# utilization: standard cells and taps over the core, macros and blockages aside
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$level eq "jet_finder"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  # The outline is sized at 50% from the synthesized cells with their scan twins; placement adds port and repair
  # buffers, so a few points above 50% are expected here.
  verdict utilization [expr {$utilization >= 48.0 && $utilization <= 56.0}] [format "%.1f%% of the core, specified 50%%" $utilization]
  verdict no_macros [expr {[llength $macros] == 0}] "[llength $macros] macros in the partition"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "note  utilization  %.1f%% of the core with macros" $utilization]
}

# macros: orientation, inside the core, keep-outs
if {$level eq "jet_trigger"} {
  set counts [dict create]
  set bad {}
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      lappend bad "[$inst getName]:[$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad "[$inst getName]:outside"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend bad "[$inst getName]:[$inst getPlacementStatus]"
    }
  }
  verdict macro_count [expr {[dict get $counts sky130_sram_2kbyte_1rw1r_32x512_8] == 4 && \
    [dict get $counts sky130_sram_1kbyte_1rw1r_32x256_8] == 2 && [dict get $counts jet_finder] == 4}] "macros by master: $counts"
  verdict macro_placement [expr {[llength $bad] == 0}] "R0, inside the core, fixed: [lrange $bad 0 9]"

  # every macro keeps rows at least 5 um away on each side
  set keepout [ord::microns_to_dbu 5.0]
  set bare {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > [$box xMin] - $keepout && [$area xMin] < [$box xMax] + $keepout && \
          [$area yMax] > [$box yMin] - $keepout && [$area yMin] < [$box yMax] + $keepout} {
        lappend bare "[$inst getName]:[$row getName]"
        break
      }
    }
  }
  verdict keepouts [expr {[llength $bare] == 0}] "macros with a row inside their 5 um keep-out: [lrange $bare 0 9]"

  # plain channels between vertically neighbouring partitions
  set partitions [lsort -integer -index 1 [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "jet_finder"} continue
    list $inst [[$inst getBBox] yMin]
  }]]
  set wide {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set below [[lindex $partitions [expr {$index - 1}] 0] getBBox]
    set above [[lindex $partitions $index 0] getBBox]
    set channel [ord::dbu_to_microns [expr {[$above yMin] - [$below yMax]}]]
    if {$channel > 30.0 || $channel < 0.0} {
      lappend wide $channel
    }
  }
  verdict partition_channels [expr {[llength $wide] == 0}] "channels outside 0 to 30 um: $wide"
}

# scan chains: follow each scan input through the flops' scan data pins to a scan output
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

# The next stage of a chain from a net: an unvisited scan data pin on it, or a scan output, looked for first on the
# net itself and then through up to 64 buffers or lockup latches, since repair puts repeaters on the long wires from
# the scan pins. With chains stitched by column, chain 19 of run top-24 began 2 mm from its scan input, behind 17.
proc next_stage {net visited depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && ![dict exists $visited [$inst getName]]} {
      return [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] in {A D} && [$master findMTerm SCD] eq "NULL" && [$master findMTerm CLK] eq "NULL"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [next_stage [$out getNet] $visited [expr {$depth - 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set lengths {}
set reached 0
set broken {}
set visited [dict create]
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set found [next_stage $net $visited 64]
    if {$found eq ""} {
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    dict set visited [$object getName] 1
    incr length
    set net [[$object findITerm Q] getNet]
  }
  if {$length > 0} {
    lappend lengths $length
    incr reached $length
    if {!$ended} {
      lappend broken [$bterm getName]
    }
  }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {[llength $lengths] == $chain_count}] "[llength $lengths] chains of this level, specified $chain_count"
verdict scan_length [expr {$longest > 0 && $longest <= 1500}] "longest chain $longest flops, at most 1,500"
verdict scan_complete [expr {$reached == $scan_flops && [llength $broken] == 0}] "$reached of $scan_flops scan flops on chains, chains not reaching a scan output: $broken"

puts "$level: [expr {$failures == 0 ? "floorplan checks pass" : "$failures floorplan checks fail"}]"
if {$failures} {
  exit 1
}
