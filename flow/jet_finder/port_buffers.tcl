# port buffers beside their pins
# The top sees neither the partition's wires nor which metal joins a pin to its gate or driver, so a port buffer
# placed away from its pin leaves metal that breaks the antenna rule once the top's wire joins it. Each buffer is put
# at the core edge beside its pin, where the pin's met3 joins it through a short stack, after repair has sized it.
# It is fixed through the placement's legalization, so that the other cells move, and freed after it
# (port_buffers_release.tcl), since repair may still resize it or put a delay cell between it and the pin, which
# then stands at the pin as well.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [expr {round(2.72 * $units)}]
set site_width [expr {round(0.46 * $units)}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]

# fixed cells near either end of each row
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] [$row getOrient]}]]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
    dict lappend fixed $row [list [$box xMin] [$box xMax]]
  }
}

proc free_x {ranges x width direction} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach range $ranges {
      lassign $range low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$direction > 0 ? $high : $low - $width}]
        set moved 1
      }
    }
  }
  return $x
}

set west_used [dict create]
set east_used [dict create]
set moved 0
set farthest 0.0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set buffer ""
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    lappend unbuffered [$bterm getName]
    continue
  }

  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$buffer getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $pin_x, ([$box yMin] + [$box yMax]) / 2 - $pin_y) / $units}]
  set farthest [expr {max($farthest, $distance)}]

  # rows filled outward from the edge, one buffer after another
  set row [expr {max(0, min($row_count - 1, ($pin_y - [$core yMin]) / $row_height))}]
  set width [[$buffer getMaster] getWidth]
  set width [expr {$site_width * (($width + $site_width - 1) / $site_width)}]
  lassign [lindex $rows $row] y orient
  set ranges [expr {[dict exists $fixed $row] ? [dict get $fixed $row] : {}}]
  if {$pin_x < $middle_x} {
    set x [expr {[dict exists $west_used $row] ? [dict get $west_used $row] : [$core xMin]}]
    set x [free_x $ranges $x $width 1]
    dict set west_used $row [expr {$x + $width}]
  } else {
    set edge [expr {[dict exists $east_used $row] ? [dict get $east_used $row] : [$core xMax]}]
    set x [expr {$edge - $width}]
    set x [free_x $ranges $x $width -1]
    dict set east_used $row $x
  }
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  incr moved
}

puts [format "port_buffers: %d buffers moved beside their pins, farthest %.1f um away after global placement" $moved $farthest]

# A buffer at its pin drives its loads over the whole wire to them. Where an input feeds several loads more than
# 100 um away, a repeater beside them drives them. The reset's buffer drove its ten clears 254 um away at 0.37 ns of
# slew at ss in run finder-12, whose removal time left hold 0.46 ns short, and repair found no delay cell that did not
# break setup.
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $unbuffered} {
    continue
  }
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr count
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set box [$buffer getBBox]
  set x [expr {$sum_x / max(1, $count)}]
  set y [expr {$sum_y / max(1, $count)}]
  if {$count > 1 && abs($x - [$box xMin]) + abs($y - [$box yMin]) > 100 * $units} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]] -filter "direction == input"]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list [expr {double($x) / $units}] \
      [expr {double($y) / $units}]] -buffer_name port_repeater_$repeaters -net_name port_repeater_net_$repeaters
    puts "port_buffers: [$bterm getName] drives its $count loads through a repeater"
    incr repeaters

    # The reset's budget lets its pin change at the mean clock arrival, and its clears' removal check at ss then
    # needs about 0.4 ns more than buffer and repeater give (-0.179 ns at the tree in run finder-13). Repair offers
    # only its largest delay cell, which breaks the clears' recovery, so a small one goes ahead of the repeater.
    if {[$bterm getName] eq "rst_n"} {
      foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set repeater [$iterm getInst]
        }
      }
      set location [$repeater getLocation]
      insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [get_pins [$repeater getName]/A] \
        -location [list [expr {double([lindex $location 0]) / $units}] [expr {double([lindex $location 1]) / $units + 2.72}]] \
        -buffer_name reset_delay -net_name reset_delay_net
      puts "port_buffers: rst_n reaches its repeater through a delay cell"
    }
  }
}
puts "port_buffers: ports without a port buffer: [lsort $unbuffered]"

# Only the clock comes without a buffer here, since its tree is built later.
foreach name $unbuffered {
  if {$name ne "clk"} {
    error "port_buffers: $name has no port buffer"
  }
}
