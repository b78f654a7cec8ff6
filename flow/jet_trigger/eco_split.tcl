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
sta::redirect_string_begin
report_check_types -max_slew -violators
set slews [sta::redirect_string_end]
set split 0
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
puts "eco: $split nets over the slew limit split by a repeater, $unsplit left as routed"
