source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE).odb 5_1_grt.sdc

# Each stage script of the flow sets the platform's cells to avoid, and a session of its own must do so too. In run
# top-24 the repair sized an input buffer up to probec_p_8, a probe cell whose supply pins are on met5, and the power
# grid check failed on it.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# parasitics as routed, for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_DATABASE)_$corner.spef
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# cells as routed
remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental
set ::eco_edited_nets {}
source [file join [file dirname [info script]] eco_edit.tcl]
if {$::env(ECO_STEP) eq "repair"} {
  source [file join [file dirname [info script]] eco_clock.tcl]
  source [file join [file dirname [info script]] eco_reset.tcl]
  source [file join [file dirname [info script]] eco_gates.tcl]

  # The parasitics of the nets that repair leaves alone are extracted, so the margins are smaller than at placement.
  repair_design -slew_margin 10 -cap_margin 10 -verbose

  # Flat timing counts the port budgets from the mean arrival over the partitions' registers as well, which is later
  # than the top's own, and in run top-14 it read input paths 0.22 ns worse than this view. Setup is repaired here
  # with 0.3 ns to spare, and cells may change their footprint, since legalization below moves only what changed.
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
} else {
  # The clock is balanced again on the parasitics of the repair's routes, which the repair step could only estimate,
  # and setup and hold are repaired again. A group that loses delay here launches earlier, and on top-31's database
  # the repair step's own routes, once extracted, left hold at -0.03 ns.
  source [file join [file dirname [info script]] eco_clock.tcl]

  # Setup is repaired again on the routes of the step before. In run top-33 the first sizing step's repeater on the
  # core reset's fan-out drove a net across the partition column, and the path through the clear of the merge tree's
  # list valid into the latency buffer's sector history missed by 0.80 ns once extracted, against -0.16 ns for the
  # worst path before that step.
  # Only sizing and pin swaps: in top-34 the buffering moves stopped on a net whose global route did not reach its
  # pins (RSZ-0074).
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  # Repair sizes the buffers that it adds for nets that have no parasitics yet, and in top-10 it put clkbuf_1 on
  # 600 um wires (3.0 ns of slew at ss). Once those wires are routed and extracted, the driver of each net that is over
  # its slew or capacitance limit is sized up in place instead, so that no net is made that has no parasitics.
  # Clock nets are left to eco_clock.tcl.
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violations [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $violations "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set net [violator_net [lindex $line 0]]
    if {[llength $net] == 1 && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
      dict set nets [get_full_name $net] $net
    }
  }
  set resized 0
  set macro_buffers 0
  dict for {name net} $nets {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]

    # A macro's output cannot be sized up. In run top-31 three SRAM read data pins drove capture registers 125 to
    # 140 um away, over the macro's 27.56 fF limit. Such a pin gets a buffer of its own in the channel row beside it,
    # which is no collar logic and costs the read path about 0.2 ns of its 4 ns of slack.
    if {[llength $driver] == 1 && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lassign [centre_of_iterm [sta::sta_to_db_pin $driver]] pin_x pin_y
      foreach offset {-18 18 -24 24 -30 30} {
        if {[on_a_row $pin_x [expr {$pin_y + $offset}]]} {
          add_driver_buffer sky130_fd_sc_hd__buf_4 [free_name macro_output_buffer] [sta::sta_to_db_net $net] $pin_x \
            [expr {$pin_y + $offset}]
          incr macro_buffers
          break
        }
      }
      continue
    }
    if {[llength $driver] != 1 || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [get_property $cell ref_name] -> base size]} {
      continue
    }
    set larger {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp "^${base}_(\\d+)\$" [$master getName] -> other] && $other > $size} {
          lappend larger $other
        }
      }
    }
    foreach other [lsort -integer -unique $larger] {
      replace_cell $cell ${base}_$other
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= 0.54} {
        break
      }
    }
    if {[llength $larger] > 0} {
      incr resized
    }
  }
  puts "eco: the drivers of $resized of [dict size $nets] nets over their limits sized up, $macro_buffers macro outputs\
    buffered"
  source [file join [file dirname [info script]] eco_split.tcl]
}

# Only new and resized cells move in legalization. The clock structure stays locked as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name] &&
      [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a cell that repair added, resized or moved loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $::eco_edited_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired of them had wires"

# The ECO's nets are routed in detail below, which judges what is left, as the flow's first global route does. In
# run top-36 the second sizing step's repeaters for candidate ports stood in the channel between latency RAMs 1
# and 2, and an incremental route that may not overflow stopped the session.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt
route_changes -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
