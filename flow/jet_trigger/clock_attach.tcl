global late_clock_pins
set block [ord::get_db_block]

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers on a net, also behind the buffers that repair put on it
proc registers_behind {net driver} {
  set found {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $driver || ![$load isInputSignal]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lappend found $inst
    } elseif {[string match *__buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [concat $found [registers_behind [$output getNet] $inst]]
        }
      }
    }
  }
  return $found
}

# Each SRAM clock pin gets a clkbuf_16 of its own beside it, driven from the same net as the leaf buffer of the
# nearest register that captures its port's read data, found as a load of the port's dout nets. Macro and capture
# register are then one stage apart from the same point, and balancing below treats the pin as a group of its own.
# Hung on the capture register's leaf net itself, latency RAM 0's clk0 took 0.77 ns of slew at ss through 200 um of
# wire (run top-8).
set sram_index 0
foreach entry $late_clock_pins {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  set port [string index $pin end]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_net ""
  set best_distance 0
  foreach iterm [$inst getITerms] {
    if {![string match "dout${port}*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach register [registers_behind [$iterm getNet] $inst] {
      set clock_pin [$register findITerm CLK]
      lassign [centre_of $register] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_net eq "" || $distance < $best_distance} {
        set best_net [$clock_pin getNet]
        set best_distance $distance
      }
    }
  }
  if {$best_net eq ""} {
    error "clock attach: no capture register found for $inst_name/$pin"
  }
  foreach iterm [$best_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set upstream [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_sram_$sram_index]
  set buffer_net [odb::dbNet_create $block clock_sram_${sram_index}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $buffer_net
  [$inst findITerm $pin] connect $buffer_net
  foreach {supply net_name} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$buffer findITerm $supply] connect [$block findNet $net_name]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "clock attach: $inst_name/$pin behind clock_sram_$sram_index on [$upstream getName], beside the leaf of a\
    register [ord::dbu_to_microns $best_distance] um away"
  incr sram_index
}
detailed_placement

# A partition's own tree delay is the longest clock tree path in its slow view, with the constraints' late derate, which
# the view does not carry. With the middle of the paths and no derate, the partitions' latest flops came 0.38 ns after
# the top's latest in flat timing and set the skew (run top-28: 0.779 ns).
set late_derate 1.05
proc partition_latency {derate} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[string match *jet_finder* $file]} {
      set text [read [set channel [open $file]]]
      close $channel
      if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest]} {
        error "clock attach: no clock tree path in $file"
      }
      return [expr {$longest * $derate}]
    }
  }
  error "clock attach: no slow view of the partition"
}
set own_latency [partition_latency $late_derate]

# Leaf groups: every net that clocks registers directly, with the mean arrival at its registers at ss, and every
# partition clock pin, whose arrival counts the partition's own tree.
proc leaf_groups {own_latency} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {$master eq "jet_finder"} {
      set arrival [expr {$arrival + $own_latency}]
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend arrivals $net $arrival
  }
  set groups {}
  dict for {net values} $arrivals {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend groups [list $net [expr {$sum / [llength $values]}] [llength $values]]
  }
  return [lsort -real -index 1 $groups]
}

proc report_groups {groups label} {
  set earliest [lindex $groups 0]
  set latest [lindex $groups end]
  puts "clock attach: $label, [llength $groups] leaf groups from [format %.3f [lindex $earliest 1]] ns\
    ([[lindex $earliest 0] getName]) to [format %.3f [lindex $latest 1]] ns ([[lindex $latest 0] getName])"
}

set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
estimate_parasitics -placement
foreach inst [get_cells {clock_trunk_* clock_hub_* clock_branch_* clock_tap_* clock_divider_buffer clock_axi_*}] {
  set name [get_full_name $inst]
  puts "clock attach: $name output at [format %.3f [get_property [get_pins $name/X] arrival_max_rise]] ns"
}
set groups [leaf_groups $own_latency]
report_groups $groups "after the tree"


# Leaf balancing. The spine gives every tap the same number of stages, but the leaf trees below the taps, the gates
# and the partitions' own trees differ in depth. A group more than 0.15 ns earlier than the target gets a clock delay
# cell ahead of its driver, chosen for its delay at ss into a leaf buffer, in up to four rounds. The target is the
# latest group, held at 5.2 ns or below. Routing added about 0.5 ns to the tree's delay in run top-7, and 0.3 ns are
# left for the partitions' spread and the difference between corners. A cell may pass the target by up to 0.1 ns,
# because the smallest delay is 0.3 ns, and groups 0.15 to 0.3 ns early were otherwise left as they were (run top-28).
set delay_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_1 0.95}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.64}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.50}
  {sky130_fd_sc_hd__clkbuf_2 0.30}
}
set target [expr {min(5.2, [lindex $groups end 1])}]
set inserted 0

proc add_delay_cell {master input name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  foreach {supply net_name} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$inst findITerm $supply] connect [$block findNet $net_name]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  foreach group $groups {
    lassign $group net arrival count
    set shortfall [expr {$target - $arrival}]
    if {$shortfall < 0.15} {
      continue
    }
    set cell ""
    foreach entry $delay_cells {
      lassign $entry name delay
      if {$delay <= $shortfall + 0.1} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} {
      continue
    }

    # The delay goes ahead of the net's driver, which delays only this group where the net clocks registers alone.
    set driver ""
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match *sdlclkp* $master] || [string match *clk*buf* $master]} {
        # the tree builder's dummy loads drive nothing
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr branches
          }
        }
      } elseif {[[$iterm getInst] findITerm CLK] ne "NULL"} {
        lappend registers $iterm
      }
    }
    set name clock_delay_$inserted
    incr inserted
    incr changed

    # The tree builder can hang a register on a net that also drives the next level of its tree, and in run top-32 one
    # such register came 1.3 ns ahead of the target. The registers of such a net move behind the delay cell, which then
    # drives them alone, and later rounds lengthen the chain ahead of it.
    if {$branches > 0 && [llength $registers] == 0} {
      puts "clock attach: [$net getName] drives clock cells and no register, and is left as it is"
      continue
    }
    if {$branches > 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm $registers {
        lassign [centre_of [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $registers]
      set output [add_delay_cell $cell $net $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $output
      }
      puts "clock attach: the $count registers of [$net getName], which also drives clock cells, moved behind $name"
      continue
    }
    set driver_inst [$driver getInst]
    set box [$driver_inst getBBox]
    set driven_pin ""
    foreach iterm [$driver_inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "A" || $pin_name eq "CLK"} {
        set driven_pin $iterm
      }
    }
    set upstream [$driven_pin getNet]
    $driven_pin disconnect
    $driven_pin connect [add_delay_cell $cell $upstream $name [list [$box xMin] [$box yMin]]]
  }
  if {$changed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set groups [leaf_groups $own_latency]
  report_groups $groups "balancing round $round, $changed delay cells"
}
puts "clock attach: $inserted clock delay cells, target [format %.3f $target] ns"
foreach group $groups {
  puts "clock group: [[lindex $group 0] getName] [format %.3f [lindex $group 1]] [lindex $group 2]"
}

foreach entry $late_clock_pins {
  lassign $entry inst_name pin
  puts "clock attach: $inst_name/$pin arrives at [format %.3f [get_property [get_pins $inst_name/$pin] arrival_max_rise]] ns"
}
# test_mode is held low by case analysis in the flow, so repair leaves its net alone, and it reached every clock gate
# and reset bypass unbuffered, at 10 ns of slew at ss in run top-7. It is repaired here with the case analysis lifted.
# The moved gates' enables are repaired with it.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators

set sample [lindex [get_pins -of_objects [all_registers -edge_triggered -clock clk] -filter "is_clock==1"] 100]
report_checks -through $sample -format full_clock_expanded -fields {slew cap fanout} -digits 3

# latency and skew after the tree, before repair; a partition's own tree comes from its view
report_clock_latency -include_internal_latency
report_clock_skew
source [file join [file dirname [info script]] .. post_cts.tcl]
