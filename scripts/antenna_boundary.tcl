# The sign-off antenna check sees the partition only through its abstract, so on the nets that cross its edge it
# misses the partition's wire, gates and drivers. These nets are judged here on the two routed databases joined.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

# thickness and side area ratio against diffusion area, for each routing layer
if {[info exists ::env(TECH_LEF)]} {
  set tech_lef_file $::env(TECH_LEF)
} else {
  set tech_lef_file $platform_dir/lef/sky130_fd_sc_hd.tlef
}
set thickness [dict create]
set side_ratio [dict create]
set tech_lef [open $tech_lef_file]
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
  } elseif {[regexp {^\s+THICKNESS\s+([0-9.]+)} $line -> value]} {
    dict set thickness $layer $value
  } elseif {[regexp {ANTENNADIFFSIDEAREARATIO PWL \((.*)\) ;} $line -> points]} {
    dict set side_ratio $layer [regexp -all -inline {[0-9.]+} $points]
  }
}
close $tech_lef

# gate and diffusion areas of the cells
set gate_area [dict create]
set diff_area [dict create]
set cell_lef [open $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
while {[gets $cell_lef line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    set pin ""
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    dict set gate_area $master/$pin $area
  } elseif {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    dict set diff_area $master/$pin $area
  }
}
close $cell_lef
if {[dict size $side_ratio] == 0 || [dict size $gate_area] == 0 || [dict size $diff_area] == 0} {
  error "antenna_boundary: no antenna rules in $tech_lef_file or no antenna areas in the cell library"
}

# databases
foreach file [list $::env(TOP_DATABASE) $::env(PARTITION_DATABASE)] {
  if {![file readable $file]} {
    error "antenna_boundary: cannot read $file"
  }
}
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DATABASE)
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db $::env(PARTITION_DATABASE)
if {[$top_db getChip] eq "NULL" || [$partition_db getChip] eq "NULL"} {
  error "antenna_boundary: no design in $::env(TOP_DATABASE) or $::env(PARTITION_DATABASE)"
}
set top_block [[$top_db getChip] getBlock]
set partition_block [[$partition_db getChip] getBlock]
set partition [$partition_block getName]
set tech [$top_db getTech]
set dbu [$top_block getDbUnitsPerMicron]
if {[$partition_block getDbUnitsPerMicron] != $dbu} {
  error "antenna_boundary: the two databases have different units"
}

proc ratio_at {points diff} {
  set ratio [lindex $points 1]
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} {
      break
    }
    if {$diff >= $x1} {
      set ratio [expr {$diff >= $x2 ? $y2 : $y1 + ($y2 - $y1) * ($diff - $x1) / ($x2 - $x1)}]
    }
  }
  return $ratio
}

# a box through transforms, innermost first
proc transform_box {transforms box} {
  lassign $box level x1 y1 x2 y2
  foreach transform $transforms {
    set lower [odb::new_Point $x1 $y1]
    set upper [odb::new_Point $x2 $y2]
    $transform apply $lower
    $transform apply $upper
    set x1 [expr {min([$lower getX], [$upper getX])}]
    set y1 [expr {min([$lower getY], [$upper getY])}]
    set x2 [expr {max([$lower getX], [$upper getX])}]
    set y2 [expr {max([$lower getY], [$upper getY])}]
    odb::delete_Point $lower
    odb::delete_Point $upper
  }
  return [list $level $x1 $y1 $x2 $y2]
}

# A node is a wire rectangle, a via, a cell pin or a partition pin. It takes part in the pieces of every layer from
# its level up, which is a via's upper layer and otherwise its own layer.
proc add_node {level origin boxes {label ""} {gate 0.0} {diff 0.0} {side 0.0}} {
  global nodes
  dict set nodes [dict size $nodes] [list $level $origin $boxes $label $gate $diff $side]
}

proc add_rectangle {origin box {label ""}} {
  global side_thickness dbu
  lassign $box level x1 y1 x2 y2
  set side 0.0
  if {[dict exists $side_thickness $level]} {
    set side [expr {2.0 * ($x2 - $x1 + $y2 - $y1) / $dbu * [dict get $side_thickness $level]}]
  }
  add_node $level $origin [list $box] $label 0.0 0.0 $side
}

proc add_wire {wire transforms origin} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set box [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        add_rectangle $origin [transform_box $transforms $box]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set dx [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set dy [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      set boxes {}
      foreach via_box [$via getBoxes] {
        set level [[$via_box getTechLayer] getRoutingLevel]
        if {$level > 0} {
          set box [list $level [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
          lappend boxes [transform_box $transforms $box]
        }
      }
      add_node [[$via getTopLayer] getRoutingLevel] $origin $boxes
    }
  }
}

proc pin_boxes {mterm transforms} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach pin_box [$mpin getGeometry] {
      set level [[$pin_box getTechLayer] getRoutingLevel]
      if {$level > 0} {
        lappend boxes [transform_box $transforms \
          [list $level [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
      }
    }
  }
  return $boxes
}

# Inputs are gates, outputs and diodes bring diffusion. An output without a diffusion area counts as none, which is
# stricter, but an input without a gate area would hide its piece, so it stops the check.
proc add_cell_pin {iterm transforms origin prefix} {
  global gate_area diff_area problems
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  set key [[$inst getMaster] getName]/[$mterm getName]
  set label $prefix[$inst getName]
  set gate 0.0
  set diff 0.0
  if {$key eq "sky130_fd_sc_hd__diode_2/DIODE" || [$mterm getIoType] eq "OUTPUT"} {
    if {[dict exists $diff_area $key]} {
      set diff [dict get $diff_area $key]
    }
  } elseif {[$mterm getIoType] eq "INPUT" && [dict exists $gate_area $key]} {
    set gate [dict get $gate_area $key]
  } else {
    lappend problems "no antenna area for $label/[$mterm getName] ($key)"
    return
  }
  set boxes [pin_boxes $mterm [list [$inst getTransform] {*}$transforms]]
  if {[llength $boxes] == 0} {
    lappend problems "no pin shape for $label/[$mterm getName]"
    return
  }
  set level [lindex [lsort -integer -index 0 $boxes] 0 0]
  add_node $level $origin $boxes "$label:[string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]" $gate $diff
}

proc find_root {node} {
  global parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

# checked layers
set checked [dict create]
set side_thickness [dict create]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING" || ![dict exists $thickness $name]} {
    continue
  }
  dict set side_thickness [$layer getRoutingLevel] [dict get $thickness $name]
  if {[dict exists $side_ratio $name]} {
    dict set checked [$layer getRoutingLevel] $name
  }
}
set highest_level [$tech getRoutingLayerCount]

# crossing nets
set crossing [dict create]
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set crossing [$net getName] $net
    }
  }
}
if {[dict size $crossing] == 0} {
  error "antenna_boundary: no instance of $partition in [$top_block getName]"
}

set problems {}
set pieces 0
set worst_margin 0.0
set worst ""
set over [dict create]
set piece_lines {}
foreach net_name [lsort -dictionary [dict keys $crossing]] {
  set net [dict get $crossing $net_name]
  set nodes [dict create]

  # top wire and cells
  if {[$net getWire] eq "NULL"} {
    lappend problems "$net_name has no wire at the top"
    continue
  }
  add_wire [$net getWire] {} top
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        add_rectangle top [list [[$pin_box getTechLayer] getRoutingLevel] \
          [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      }
    }
  }
  set partition_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      lappend partition_pins $iterm
    } else {
      add_cell_pin $iterm {} top ""
    }
  }

  # partition wire, pin and cells, placed by the instance
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set label [$inst getName]/$pin_name
    set transform [$inst getTransform]
    set bterm [$partition_block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      lappend problems "$label has no pin in the partition database"
      continue
    }
    set inner [$bterm getNet]
    if {[llength [$inner getBTerms]] > 1} {
      lappend problems "$label shares its net inside the partition with another pin"
      continue
    }
    if {[$inner getWire] eq "NULL"} {
      lappend problems "$label has no wire inside the partition"
      continue
    }
    add_wire [$inner getWire] [list $transform] partition

    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend boxes [transform_box [list $transform] [list [[$pin_box getTechLayer] getRoutingLevel] \
          [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]]
      }
    }
    set matched 0
    foreach box $boxes {
      lassign $box level x1 y1 x2 y2
      foreach abstract_box [pin_boxes [$iterm getMTerm] [list $transform]] {
        lassign $abstract_box abstract_level ax1 ay1 ax2 ay2
        if {$level == $abstract_level && $x1 <= $ax2 && $ax1 <= $x2 && $y1 <= $ay2 && $ay1 <= $y2} {
          set matched 1
        }
      }
    }
    if {!$matched} {
      lappend problems "$label lies off its abstract pin, so the two databases do not match"
      continue
    }
    # The pin shape is metal in the merged layout, so it counts as wire.
    foreach box $boxes {
      add_rectangle pin $box $label
    }

    foreach inner_iterm [$inner getITerms] {
      add_cell_pin $inner_iterm [list $transform] partition [$inst getName]/
    }
  }

  # touching boxes on each layer, by the level from which both nodes take part
  array unset pairs
  array unset layer_boxes
  dict for {id node} $nodes {
    foreach box [lindex $node 2] {
      lappend layer_boxes([lindex $box 0]) [list {*}[lrange $box 1 end] $id]
    }
  }
  foreach level [array names layer_boxes] {
    set sorted [lsort -integer -index 0 $layer_boxes($level)]
    set count [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sorted $i] x1 y1 x2 y2 id
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $sorted $j] other_x1 other_y1 other_x2 other_y2 other
        if {$other_x1 > $x2} {
          break
        }
        if {$other != $id && $other_y1 <= $y2 && $y1 <= $other_y2} {
          lappend pairs([expr {max([lindex [dict get $nodes $id] 0], [lindex [dict get $nodes $other] 0])}]) $id $other
        }
      }
    }
  }

  # pieces from the lowest layer up
  array unset parent
  foreach id [dict keys $nodes] {
    set parent($id) $id
  }
  for {set level 1} {$level <= $highest_level} {incr level} {
    if {[info exists pairs($level)]} {
      foreach {id other} $pairs($level) {
        set parent([find_root $id]) [find_root $other]
      }
    }
    if {![dict exists $checked $level]} {
      continue
    }
    set layer [dict get $checked $level]

    array unset piece_side
    array unset piece_gate
    array unset piece_diff
    array unset piece_pins
    array unset piece_cells
    dict for {id node} $nodes {
      lassign $node node_level origin boxes label gate diff side
      if {$node_level > $level} {
        continue
      }
      set root [find_root $id]
      if {![info exists piece_side($root)]} {
        set piece_side($root) 0.0
        set piece_gate($root) 0.0
        set piece_diff($root) 0.0
      }
      if {$node_level == $level} {
        set piece_side($root) [expr {$piece_side($root) + $side}]
      }
      set piece_gate($root) [expr {$piece_gate($root) + $gate}]
      set piece_diff($root) [expr {$piece_diff($root) + $diff}]
      if {$origin eq "pin"} {
        lappend piece_pins($root) $label
      } elseif {$gate > 0.0} {
        lappend piece_cells($root) $label
      }
    }

    # Only pieces that hold a partition pin are judged. Every other piece lies within one level, whose own check
    # sees it whole.
    foreach root [array names piece_pins] {
      if {$piece_gate($root) == 0.0} {
        continue
      }
      incr pieces
      set ratio [expr {$piece_side($root) / $piece_gate($root)}]
      set limit [ratio_at [dict get $side_ratio $layer] $piece_diff($root)]
      set pins [join [lsort -unique $piece_pins($root)] ,]
      lappend piece_lines [format "%s\t%s\t%s\t%.2f\t%.4f\t%.4f\t%.1f\t%.1f\t%s" $net_name $pins $layer \
        $piece_side($root) $piece_gate($root) $piece_diff($root) $ratio $limit [join [lsort $piece_cells($root)] " "]]
      if {$ratio / $limit > $worst_margin} {
        set worst_margin [expr {$ratio / $limit}]
        set worst [format "%.1f against %.1f on %s of %s" $ratio $limit $layer $net_name]
      }
      if {$ratio > $limit && (![dict exists $over "$net_name $layer"]
          || $ratio > [lindex [dict get $over "$net_name $layer"] 3])} {
        dict set over "$net_name $layer" [list $net_name $pins $layer $ratio $limit]
      }
    }
  }

  # every partition pin joins both wires
  dict for {id node} $nodes {
    if {[lindex $node 1] ne "pin"} {
      continue
    }
    set sides {}
    dict for {other other_node} $nodes {
      if {[find_root $other] == [find_root $id]} {
        lappend sides [lindex $other_node 1]
      }
    }
    foreach origin {top partition} {
      if {$origin ni $sides} {
        lappend problems "the $origin wire of $net_name does not reach [lindex $node 3]"
      }
    }
  }
}

# report
set report [open $::env(REPORT) w]
puts $report "net\tpin\tlayer\tratio\tlimit"
foreach key [lsort -dictionary [dict keys $over]] {
  puts $report [format "%s\t%s\t%s\t%.1f\t%.1f" {*}[dict get $over $key]]
}
puts $report "nets checked [dict size $crossing]"
close $report
if {[info exists ::env(PIECES)]} {
  set pieces_file [open $::env(PIECES) w]
  puts $pieces_file "net\tpin\tlayer\tside_um2\tgate_um2\tdiff_um2\tratio\tlimit\tgates"
  puts $pieces_file [join $piece_lines \n]
  close $pieces_file
}

if {$pieces == 0} {
  lappend problems "no piece holds both a partition pin and a gate"
}
foreach problem $problems {
  puts "antenna_boundary: $problem"
}
set layers [lindex $checked 1]..[lindex $checked end]
if {[llength $problems] > 0} {
  puts "antenna_boundary: FAIL, the check did not complete ([llength $problems] problems)"
  exit 1
}
if {[dict size $over] > 0} {
  puts [format "antenna_boundary: FAIL, %d of %d crossing nets over the limit on %s, worst %s" \
    [llength [lsort -unique [lmap key [dict keys $over] {lindex $key 0}]]] [dict size $crossing] $layers $worst]
  exit 1
}
puts [format "antenna_boundary: PASS, %d crossing nets and %d pieces checked on %s, worst %s" \
  [dict size $crossing] $pieces $layers $worst]
