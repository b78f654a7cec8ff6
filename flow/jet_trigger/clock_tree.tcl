source [file join [file dirname [info script]] .. padding.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set ::buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$buffer findITerm $pin] connect [$block findNet $supply]
  }
  $buffer setLocation [microns $x] [microns $y]
  $buffer setPlacementStatus PLACED
  lappend ::clock_structure $buffer
  return $output
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock root: the mux that the clk port drives, and the divider gate on its output
set clk_net [[$block findBTerm clk] getNet]
foreach iterm [$clk_net getITerms] {
  set root_mux [$iterm getInst]
}
foreach iterm [$root_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
set divider ""
foreach iterm [$root_net getITerms] {
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    set divider [$iterm getInst]
  }
}

# The root stands beside the clk pin at the southwest corner, locked, because the tree builder moves the driver of a
# clock net to the middle of its sinks.
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set root_x [expr {[ord::dbu_to_microns [$clk_box xMin]] + 10.0}]
$root_mux setLocation [microns $root_x] [$core yMin]

# regions from the placed macros: the partition column, the merge band east of it and the SRAM column
set partitions {}
set sram_west 1e9
set sram_east 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "jet_finder"} {
    lappend partitions [list [ord::dbu_to_microns [$box yMin]] $inst]
  } elseif {[string match sky130_sram_* $master]} {
    set sram_west [expr {min($sram_west, [ord::dbu_to_microns [$box xMin]])}]
    set sram_east [expr {max($sram_east, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set partitions [lmap entry [lsort -real -index 0 $partitions] { lindex $entry 1 }]
set partition_west [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMin]]
set partition_east [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] xMax]]
set spine_x [expr {($partition_east + $sram_west) / 2}]
set input_x [expr {([ord::dbu_to_microns [$core xMin]] + $partition_west) / 2}]
set sram_x [expr {($sram_west + $sram_east) / 2}]

# one row of taps for each partition, split halfway across the channels between them
set row_edges [list $core_bottom]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set below [[lindex $partitions [expr {$index - 1}]] getBBox]
  set above [[lindex $partitions $index] getBBox]
  lappend row_edges [ord::dbu_to_microns [expr {([$below yMax] + [$above yMin]) / 2}]]
}
lappend row_edges [ord::dbu_to_microns [$core yMax]]
set row_centres {}
for {set row 0} {$row < [llength $partitions]} {incr row} {
  lappend row_centres [expr {([lindex $row_edges $row] + [lindex $row_edges [expr {$row + 1}]]) / 2}]
}

# The partitions, the SRAMs and the divider leave the root net. The SRAM clock pins join their capture registers'
# leaf nets after the tree is built (clock_attach.tcl).
global late_clock_pins
set late_clock_pins {}
set partition_pins {}
set register_pins {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_* $master]} {
    lappend late_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  } elseif {$master eq "jet_finder"} {
    lappend partition_pins $iterm
    $iterm disconnect
  } elseif {$inst eq $divider} {
    $iterm disconnect
  } else {
    lappend register_pins $iterm
  }
}

# Spine: clkbuf_16. The trunk runs north up the input band to the middle of the die, and from there one leg crosses
# the partition column to the merge band. At each end four row hubs drive one leg each to the middle of their
# rows, and there a branch buffer for each tap and each partition drives the leg to it. Every tap is then seven stages
# from the clk pin. Legs are at most about 1.1 mm, which keeps a stage near 0.5 ns and its output slew under 0.5 ns at
# ss. Every path between two columns shares the trunk up to the middle, so OCV counts only below it. With the trunk
# east along the south edge and the input band fed from the merge band's hubs, the band's taps were at the end of
# 900 um legs across the partition column, where no row can hold a repeater, at 0.86 ns of slew at ss (run top-9). A
# level of hubs for the south and north halves made an H-tree of equal legs, but cost 0.45 ns on every leaf for 0.1 ns
# between the near and far rows.
set middle_y [expr {([lindex $row_edges 0] + [lindex $row_edges end]) / 2}]
set input_spine_x [expr {$input_x + 12.0}]
set root_output [add_clock_buffer clock_trunk_0 $root_net [expr {$root_x + 12.0}] $core_bottom]
set lift_output [add_clock_buffer clock_trunk_1 $root_output $input_spine_x [expr {($core_bottom + $middle_y) / 2}]]
set middle_output [add_clock_buffer clock_trunk_2 $lift_output $input_spine_x $middle_y]
set row_hubs {}
set input_hubs {}
for {set row 0} {$row < [llength $partitions]} {incr row} {
  lappend row_hubs [add_clock_buffer clock_hub_row$row $middle_output $spine_x $middle_y]
  lappend input_hubs [add_clock_buffer clock_input_hub_row$row $middle_output $input_spine_x $middle_y]
}

# Each partition's clock pin is driven from its row hub by a buffer of its own, with no tree between, since the
# partition's tree stands for the taps' leaf trees.
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set row [lsearch $partitions $inst]
  set output [add_clock_buffer clock_branch_[$inst getName] [lindex $row_hubs $row] [expr {$spine_x - 12.0}] \
    [lindex $row_centres $row]]
  $iterm connect $output
}

# Register taps: three columns (input band, merge band, SRAM column) in each row. Each register joins its nearest
# tap, each tap moves to the middle of its registers, and a tap is driven from its row hub through a branch buffer.
set taps {}
for {set row 0} {$row < [llength $partitions]} {incr row} {
  foreach column {input merge sram} x [list $input_x $spine_x $sram_x] {
    lappend taps [dict create name ${column}_row$row row $row x $x y [lindex $row_centres $row] pins {}]
  }
}
foreach iterm $register_pins {
  lassign [centre_of [$iterm getInst]] x y
  set best 0
  set best_distance 1e9
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set tap [lindex $taps $index]
    set distance [expr {abs($x - [dict get $tap x]) + abs($y - [dict get $tap y])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set tap [lindex $taps $best]
  dict lappend tap pins $iterm
  lset taps $best $tap
}
# A tap of more than 300 registers is split by height into taps of equal share, each on a branch of its own. The tree
# builder grew six levels below the 685 registers of the input band's third row, one more than below the smaller taps,
# and one branch driving three taps 420 um apart had 0.64 ns of slew at ss (run top-8).
proc centroid {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set tap_nets {}
foreach tap $taps {
  set pins [dict get $tap pins]
  if {[llength $pins] == 0} {
    continue
  }
  set name [dict get $tap name]
  set pins [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [$a getInst]] 1] < [lindex [centre_of [$b getInst]] 1] ? -1 : 1}
  }}} $pins]

  # Registers more than 100 um apart in height, as in the SRAM channels on either side of a macro, go to separate taps.
  # The tree builder otherwise drew leaf nets across a macro, 470 um long, at 487 ps of clock pin slew at tt (run
  # top-9).
  set groups {}
  set group {}
  set previous_y ""
  foreach iterm $pins {
    set y [lindex [centre_of [$iterm getInst]] 1]
    if {$previous_y ne "" && $y - $previous_y > 100.0} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
    set previous_y $y
  }
  lappend groups $group

  # A group wider than 350 um, as along the SRAM channels, is split by width as well. A tree across the whole 680 um of
  # the channel between latency RAMs 1 and 2 was routed around the macro below it, since the channel's mouth was full,
  # and its first net took 0.45 pF and 0.72 ns of slew at ss, which made those registers the latest of the design
  # (run top-10).
  set narrow {}
  foreach group $groups {
    set xs [lsort -real [lmap iterm $group { lindex [centre_of [$iterm getInst]] 0 }]]
    set parts [expr {int(ceil(([lindex $xs end] - [lindex $xs 0]) / 350.0))}]
    if {$parts <= 1} {
      lappend narrow $group
      continue
    }
    set group [lsort -command {apply {{a b} {
      expr {[lindex [centre_of [$a getInst]] 0] < [lindex [centre_of [$b getInst]] 0] ? -1 : 1}
    }}} $group]
    set share [expr {([llength $group] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend narrow [lrange $group [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    }
  }
  set groups $narrow
  set slices {}
  foreach group $groups {
    set parts [expr {([llength $group] + 299) / 300}]
    set share [expr {([llength $group] + $parts - 1) / $parts}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend slices [lrange $group [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    }
  }
  for {set part 0} {$part < [llength $slices]} {incr part} {
    set slice [lindex $slices $part]
    lassign [centroid $slice] x y
    if {[string match input_* $name]} {
      set branch [add_clock_buffer clock_branch_${name}_$part [lindex $input_hubs [dict get $tap row]] \
        $input_spine_x [lindex $row_centres [dict get $tap row]]]
    } else {
      set branch [add_clock_buffer clock_branch_${name}_$part [lindex $row_hubs [dict get $tap row]] $spine_x \
        [lindex $row_centres [dict get $tap row]]]
    }
    set tap_net [add_clock_buffer clock_tap_${name}_$part $branch $x $y]
    foreach iterm $slice {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts "clock tree: tap ${name}_$part at ([format %.0f $x], [format %.0f $y]) with [llength $slice] registers"
  }
}

# Clock gates: the largest gate cell, moved to the middle of its registers. Left beside its enable logic, one gate
# drove an 816 um unbuffered wire that took 4.6 ns at ss, and a mask word's sdlclkp_1 takes 1.3 ns to drive its 32
# registers directly (run top-7).
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  if {$inst eq $divider} {
    continue
  }
  lappend gate_nets [$output getName]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      lassign [centre_of [$load getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  $inst setLocation [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]
}

# The divider stands at the root beside the mux, which drives it directly. Its axi_clk runs through a clkbuf_16 beside
# it and two more up the input band, where the mask words' gates are, to the middle of the die. From the spine's
# middle, as in run top-7, the gated registers came 1.1 ns after the latest clk leaves, since the divider, the axi_clk
# tree and the gates add three stages to the clk path.
set divider_x [expr {$root_x + 24.0}]
$divider setLocation [microns $divider_x] [$core yMin]
[$divider findITerm CLK] connect $root_net
set axi_net [[$divider findITerm GCLK] getNet]
set axi_registers {}
set axi_gates {}
foreach iterm [$axi_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  $iterm disconnect
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend axi_gates $iterm
  } else {
    lappend axi_registers $iterm
  }
}
set axi_trunk [add_clock_buffer clock_divider_buffer $axi_net [expr {$divider_x + 12.0}] $core_bottom]
set axi_trunk [add_clock_buffer clock_axi_trunk_0 $axi_trunk $input_x [expr {($core_bottom + $middle_y) / 2}]]
set axi_middle [add_clock_buffer clock_axi_trunk_1 $axi_trunk $input_x $middle_y]
lappend ::clock_structure $divider

# The axi_clk registers that no gate clocks hang on taps of their own, one in the input band and one east of the
# partitions, whose branch crosses the partition column in two legs. A single tap between them drove its 65 registers
# over 2 mm at 0.62 ns of slew at ss.
set west_registers {}
set east_registers {}
foreach iterm $axi_registers {
  if {[lindex [centre_of [$iterm getInst]] 0] < $partition_west} {
    lappend west_registers $iterm
  } else {
    lappend east_registers $iterm
  }
}
foreach side {west east} registers [list $west_registers $east_registers] {
  if {[llength $registers] == 0} {
    continue
  }
  set branch [add_clock_buffer clock_branch_axi_$side $axi_trunk $input_x $middle_y]
  if {$side eq "east"} {
    set branch [add_clock_buffer clock_branch_axi_${side}_1 $branch [expr {$spine_x - 24.0}] $middle_y]
  }
  set axi_tap [add_clock_buffer clock_tap_axi_$side $branch {*}[centroid $registers]]
  foreach iterm $registers {
    $iterm connect $axi_tap
  }
  lappend tap_nets [$axi_tap getName]
  puts "clock tree: axi_clk tap $side with [llength $registers] registers"
}

# The gates in the input band hang on a buffer at their row's middle, behind a hub for the row at the band's middle that
# drives the one leg between them. The tree builder drove nine mask word gates 1.1 mm apart from one buffer, at 0.82 ns
# of slew at ss, and the hub alone drove the top row's gates at 0.76 ns through its leg (run top-24). A
# gate east of the partitions, beside its registers in the merge band, gets a branch of two buffers across the
# partition column.
set axi_hubs [dict create]
set far_gates 0
foreach iterm $axi_gates {
  set gate [$iterm getInst]
  lassign [centre_of $gate] x y
  if {$x < $partition_west} {
    set row 0
    while {$row < [llength $row_centres] - 1 && $y > [lindex $row_edges [expr {$row + 1}]]} {
      incr row
    }
    if {![dict exists $axi_hubs $row]} {
      set hub [add_clock_buffer clock_axi_hub_row$row $axi_middle $input_x $middle_y]
      dict set axi_hubs $row [add_clock_buffer clock_axi_row$row $hub $input_x [lindex $row_centres $row]]
    }
    $iterm connect [dict get $axi_hubs $row]
  } else {
    set name clock_axi_branch_[incr far_gates]
    set branch [add_clock_buffer ${name}_0 $axi_middle $input_x $middle_y]
    $iterm connect [add_clock_buffer ${name}_1 $branch [expr {$spine_x - 24.0}] $middle_y]
  }
}

# The spine, the branches and the root are legalized and locked, so the tree builder and repair leave them in place.
detailed_placement
foreach inst $::clock_structure {
  $inst setPlacementStatus LOCKED
}

# The tree builder grows a tree below each tap and each gate, and nothing above them. A gate driving its 32 registers
# and about 400 um of wire directly comes near the 0.6 ns slew limit at ss, and the gated branches are early enough
# to take a level of buffers. The builder's balancing of gated against free branches put a 3 ns chain ahead of the
# axi_clk registers in run top-7, so it is off, and clock_attach.tcl balances the leaves.
set clock_nets [concat $tap_nets $gate_nets]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay -clk_nets [join $clock_nets " "]]
puts "clock tree: [llength $tap_nets] taps, [llength $partition_pins] partition pins"
