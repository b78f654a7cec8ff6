# Diodes do not mend a pin whose wire reaches its driver only through a higher layer, and the repair at global route
# kept adding them there. Repair leaves alone a net that carries diodes (GRT-0243), and in run top-14 one SRAM data
# input carried 22 diodes, nine other pins 11 to 14, 35 nets broke the antenna rule in sign-off, and the diodes' load
# put pins over the slew limit. Such a pin gets a buffer beside it instead. Clock nets are left to the tree as built.
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.rpt
set violations [antenna_violations $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.rpt]
set buffered 0
set stripped 0
dict for {name pins} $violations {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the antenna report names net $name, which the database does not hold"
  }
  set diodes 0
  foreach iterm [$net getITerms] {
    incr diodes [is_diode [$iterm getInst]]
  }
  if {[$net getSigType] eq "CLOCK" || $diodes == 0} {
    dict unset violations $name
    continue
  }
  incr stripped $diodes
  incr buffered [buffer_antenna_pins $net [dict keys $pins]]
}
puts "eco: $buffered pins over the antenna rule buffered, $stripped diodes removed"

# A net still over the slew limit once its driver is at its largest size runs too far on met1 and met2, or carries
# too many diodes. A repeater halfway between the driver and the loads takes the far end. The halfway point is taken
# on the straight line first, then on either L-shaped path, since the straight midpoint of a net from the merge band
# to a south edge port lies over a partition. An upright net whose halfway points all lie over a macro goes round it,
# and its repeater takes the nearest row within 400 um east or west of the midpoint, in the channel beside the macro.
# A net that crosses the partition column finds no row and is left as routed: routed again alone on met3 to met5,
# which cross no partition upright, such a net came out three times as long (run top-17). A port stays on its net, and
# the repeater goes in on the driver's side.
#
# Where one of the two L-shaped paths from the driver to the loads crosses no partition, the repeaters go along that
# path instead, one every 450 um that has a row beneath it. In run top-28 the AXI read data ran from registers in the
# input band to north edge ports beyond the partition column, the single repeater stood at the corner of the path across
# the column, and five of those repeaters' inputs were over the limit, at up to 1.23 ns. The path up the input band and
# along the north channel has rows all the way.
set ::partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jet_finder"} {
    set box [$inst getBBox]
    lappend ::partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}

proc crosses_partition {x1 y1 x2 y2} {
  foreach box $::partition_boxes {
    lassign $box west south east north
    if {max($x1, $x2) > $west && min($x1, $x2) < $east && max($y1, $y2) > $south && min($y1, $y2) < $north} {
      return 1
    }
  }
  return 0
}

# Repeater sites at equal steps along a path of two legs, nearest the loads first. A site off the rows, as at a port on
# the die edge, takes a row within 20 um, or is left out.
proc repeater_sites {x1 y1 x2 y2 x3 y3} {
  set first [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set length [expr {$first + abs($x3 - $x2) + abs($y3 - $y2)}]
  set count [expr {max(1, int(ceil($length / 450.0)) - 1)}]
  set sites {}
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $first} {
      set fraction [expr {$first > 0 ? $distance / $first : 0}]
      set point [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
    } else {
      set fraction [expr {($distance - $first) / ($length - $first)}]
      set point [list [expr {$x2 + ($x3 - $x2) * $fraction}] [expr {$y2 + ($y3 - $y2) * $fraction}]]
    }
    foreach offset {{0 0} {0 -10} {0 10} {-10 0} {10 0} {0 -20} {0 20} {-20 0} {20 0}} {
      set site [list [expr {[lindex $point 0] + [lindex $offset 0]}] [expr {[lindex $point 1] + [lindex $offset 1]}]]
      if {[on_a_row {*}$site]} {
        lappend sites $site
        break
      }
    }
  }
  return $sites
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
# Numbers go on from the repeaters of an earlier session.
set split 0
foreach inst [$block getInsts] {
  if {[regexp {^slew_buffer_(\d+)} [$inst getName] -> number]} {
    set split [expr {max($split, $number + 1)}]
  }
}
set first_split $split
set unsplit 0
set nets [dict create]
foreach line [split $slews "\n"] {
  if {![string match *VIOLATED* $line]} {
    continue
  }
  set net [violator_net [lindex $line 0]]
  if {[llength $net] != 1} {
    continue
  }
  set net [sta::sta_to_db_net $net]
  if {[$net getSigType] ne "CLOCK" && ![dict exists $violations [$net getName]]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set driver {}
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
      lassign [centre_of_iterm $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set ports [$net getBTerms]
  foreach port $ports {
    if {[$port getIoType] ne "OUTPUT"} {
      set driver {}
    }
    set box [$port getBBox]
    set sum_x [expr {$sum_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  set count [expr {[llength $loads] + [llength $ports]}]
  if {$driver eq {} || $count == 0} {
    puts "eco: $name left as routed, driven by a port or without loads"
    incr unsplit
    continue
  }
  lassign [centre_of_iterm $driver] driver_x driver_y
  set load_x [expr {$sum_x / $count}]
  set load_y [expr {$sum_y / $count}]

  # A net whose every load is a buffer is the feed of a repeater chain. Where its driver is weaker than the
  # repeaters, sizing cannot always make it strong enough for the first leg, so a repeater goes beside the driver.
  set buffered_loads 0
  foreach iterm $loads {
    incr buffered_loads [is_buffer [$iterm getInst]]
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[llength $ports] == 0 && $buffered_loads == [llength $loads] &&
      ![regexp {^sky130_fd_sc_hd__(clk)?buf_(8|12|16)$} $driver_master]} {
    set place {}
    foreach offset {{0 0} {0 -10} {0 10} {-10 0} {10 0} {0 -20} {0 20} {-20 0} {20 0} {0 -30} {0 30}} {
      set point [list [expr {$driver_x + [lindex $offset 0]}] [expr {$driver_y + [lindex $offset 1]}]]
      if {[on_a_row {*}$point]} {
        set place $point
        break
      }
    }
    if {$place ne {}} {
      puts [format "eco: %s feeds %d buffers, a repeater beside its driver (%s) at (%.0f, %.0f)" $name \
        [llength $loads] $driver_master {*}$place]
      incr stripped [strip_diodes $net]
      add_driver_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$place
      incr split
      continue
    }
  }

  set sites {}
  foreach corner [list [list $load_x $driver_y] [list $driver_x $load_y]] {
    lassign $corner corner_x corner_y
    if {![crosses_partition $driver_x $driver_y $corner_x $corner_y] &&
        ![crosses_partition $corner_x $corner_y $load_x $load_y]} {
      set sites [repeater_sites $driver_x $driver_y $corner_x $corner_y $load_x $load_y]
      break
    }
  }
  if {[llength $sites] > 0} {
    puts [format "eco: %s repeated at %s, %d loads and %d ports" $name \
      [join [lmap site $sites {format "(%.0f, %.0f)" {*}$site}]] [llength $loads] [llength $ports]]
    incr stripped [strip_diodes $net]
    set site [lindex $sites 0]
    if {[llength $ports] > 0} {
      set feed [add_driver_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$site]
    } else {
      set output [add_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$site]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      set feed $net
    }
    for {set index 1} {$index < [llength $sites]} {incr index} {
      set feed [add_driver_buffer sky130_fd_sc_hd__buf_8 slew_buffer_${split}_$index $feed {*}[lindex $sites $index]]
    }
    incr split
    continue
  }

  # Loads across the partition column from the driver go behind a repeater at the column's far edge, level with the
  # driver, so that they have a driver of their own beside them. In run top-33 the halfway point of such a net, a
  # branch of the core reset with loads on both sides of P2, fell beside its driver west of the column, and the
  # repeater there drove 0.31 pF across the column, 0.97 ns to the next stage.
  lassign [lindex $::partition_boxes 0] column_west
  set column_east $column_west
  foreach box $::partition_boxes {
    set column_west [expr {min($column_west, [lindex $box 0])}]
    set column_east [expr {max($column_east, [lindex $box 2])}]
  }
  set far {}
  if {[llength $ports] == 0 && ($driver_x < $column_west || $driver_x > $column_east)} {
    foreach iterm $loads {
      set x [lindex [centre_of_iterm $iterm] 0]
      if {($driver_x < $column_west && $x > $column_east) || ($driver_x > $column_east && $x < $column_west)} {
        lappend far $iterm
      }
    }
  }
  if {[llength $far] > 0} {
    set edge_x [expr {$driver_x < $column_west ? $column_east + 16.0 : $column_west - 12.0}]
    set place {}
    foreach offset {0 -10 10 -20 20 -30 30} {
      if {[on_a_row $edge_x [expr {$driver_y + $offset}]]} {
        set place [list $edge_x [expr {$driver_y + $offset}]]
        break
      }
    }
    if {$place ne {}} {
      puts [format "eco: %s crosses the partition column, %d of %d loads behind a repeater at (%.0f, %.0f)" $name \
        [llength $far] [llength $loads] {*}$place]
      incr stripped [strip_diodes $net]
      set output [add_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$place]
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
      }
      incr split
      continue
    }
  }

  set half [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / 2}]
  set step_x [expr {$load_x >= $driver_x ? 1 : -1}]
  set step_y [expr {$load_y >= $driver_y ? 1 : -1}]
  set candidates [list [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]]
  if {$half <= abs($load_x - $driver_x)} {
    lappend candidates [list [expr {$driver_x + $step_x * $half}] $driver_y]
    lappend candidates [list [expr {$load_x - $step_x * $half}] $load_y]
  } else {
    lappend candidates [list $load_x [expr {$driver_y + $step_y * ($half - abs($load_x - $driver_x))}]]
    lappend candidates [list $driver_x [expr {$driver_y + $step_y * $half}]]
  }
  set place {}
  foreach point $candidates {
    if {[on_a_row {*}$point]} {
      set place $point
      break
    }
  }
  if {$place eq {} && abs($load_y - $driver_y) > abs($load_x - $driver_x)} {
    lassign [lindex $candidates 0] middle_x middle_y
    for {set shift 10} {$shift <= 400 && $place eq {}} {incr shift 10} {
      foreach point [list [list [expr {$middle_x - $shift}] $middle_y] [list [expr {$middle_x + $shift}] $middle_y]] {
        if {[on_a_row {*}$point]} {
          set place $point
          break
        }
      }
    }
  }
  if {$place eq {}} {
    puts [format "eco: %s left as routed, no row halfway from (%.0f, %.0f) to (%.0f, %.0f)" $name $driver_x $driver_y \
      $load_x $load_y]
    incr unsplit
    continue
  }
  puts [format "eco: %s split at (%.0f, %.0f), %d loads and %d ports" $name {*}$place [llength $loads] [llength $ports]]
  incr stripped [strip_diodes $net]
  if {[llength $ports] > 0} {
    add_driver_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$place
  } else {
    set output [add_buffer sky130_fd_sc_hd__buf_8 slew_buffer_$split $net {*}$place]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
  incr split
}
puts "eco: [expr {$split - $first_split}] nets over the slew limit split by a repeater, $unsplit left as routed"
