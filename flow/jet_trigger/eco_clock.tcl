# Clock leaves on routed parasitics. The leaves were balanced at clock tree synthesis on placement parasitics, and in
# run top-31 the leg to the tap between latency RAMs 1 and 2 was routed round RAM 1 (2,180 um for 410 um between its
# ends), so that tap's four leaf groups and latency RAM 2's clk0 came 0.5 to 1.2 ns after the rest. Flat timing read
# 6.533 ns of insertion and 1.622 ns of skew at ss there.

# a partition's own tree delay, as at clock tree synthesis (clock_attach.tcl)
set late_derate 1.05
set own_latency ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *jet_finder* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> longest]} {
      error "eco: no clock tree path in $file"
    }
    set own_latency [expr {$longest * $late_derate}]
  }
}
if {$own_latency eq ""} {
  error "eco: no slow view of the partition"
}

proc clock_pins_by_net {own_latency} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {[[[$db_pin getInst] getMaster] getName] eq "jet_finder"} {
      set arrival [expr {$arrival + $own_latency}]
    }
    dict lappend arrivals [[$db_pin getNet] getName] [list $db_pin $arrival [get_property $pin slew_max_rise]]
  }
  return $arrivals
}

# The steps run in several sessions, so a new cell takes the first number free.
proc free_name {prefix} {
  set number 0
  while {[[ord::get_db_block] findInst ${prefix}_$number] ne "NULL"} {
    incr number
  }
  return ${prefix}_$number
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach entry $pins {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_spread {label own_latency} {
  set means [lsort -real [lmap {net pins} [clock_pins_by_net $own_latency] { mean_arrival $pins }]]
  puts "eco: $label, [llength $means] leaf groups from [format %.3f [lindex $means 0]] to\
    [format %.3f [lindex $means end]] ns at ss"
  return $means
}

# Slew on the spine. A leg between clock buffers whose far end passes 0.55 ns of slew at ss gets a clkbuf_16 halfway
# between its driver and its loads, and the leaf balancing below takes the stage back out of the groups behind it. In
# top-31 the input band's hub for the top row drove its 1,080 um leg at 0.657 ns of slew at the two branch buffers.
set leg_limit 0.55
set clock_legs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} {
    continue
  }
  set loads {}
  set worst 0.0
  set leg 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_diode $load]} {
      continue
    }
    if {![is_buffer $load]} {
      set leg 0
      break
    }
    lappend loads $iterm
    set pin [get_pins [string map {[ \[ ] \]} "[$load getName]/[[$iterm getMTerm] getName]"]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {!$leg || [llength $loads] == 0 || $worst <= $leg_limit} {
    continue
  }
  lassign [location_of $driver] driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [centre_of_iterm $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set middle_y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  set site ""
  foreach offset {{0 0} {0 -10} {0 10} {-10 0} {10 0} {0 -20} {0 20} {-20 0} {20 0}} {
    set x [expr {$middle_x + [lindex $offset 0]}]
    set y [expr {$middle_y + [lindex $offset 1]}]
    if {[on_a_row $x $y]} {
      set site [list $x $y]
      break
    }
  }
  if {$site eq ""} {
    puts "eco: clock leg [$net getName] at [format %.3f $worst] ns of slew has no row halfway and is left as routed"
    continue
  }
  strip_diodes $net
  set output [add_buffer sky130_fd_sc_hd__clkbuf_16 [free_name clock_leg] $net {*}$site]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco: clock leg [$net getName] at [format %.3f $worst] ns of slew repeated at\
    ([format %.0f [lindex $site 0]], [format %.0f [lindex $site 1]])"
  incr clock_legs
}

# Slew at the leaves. The signoff limit on clock pins is 150 ps at tt, which is about 0.24 ns at ss (run top-31: 0.265
# ns at ss and 0.161 ns at tt on one leaf). A leaf net whose worst clock pin passes 0.22 ns at ss is cut at the largest
# gap in its sinks' distances from the driver, and the far sinks get a clkbuf_16 of their own beside the driver. In
# top-31 one axi_clk leaf reached two registers 380 um south of the other five.
set slew_limit 0.22
set clock_splits 0
dict for {net_name pins} [clock_pins_by_net $own_latency] {
  set worst 0.0
  foreach entry $pins {
    set worst [expr {max($worst, [lindex $entry 2])}]
  }
  if {$worst <= $slew_limit} {
    continue
  }
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    puts "eco: clock net $net_name at [format %.3f $worst] ns of slew has no buffer as driver and is left as it is"
    continue
  }
  lassign [location_of $driver] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of_iterm $iterm] x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set cut 0
  set widest 0.0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index 0] - [lindex $sinks [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  if {$cut == 0} {
    puts "eco: clock net $net_name at [format %.3f $worst] ns of slew has one sink and is left as it is"
    continue
  }
  set name [free_name clock_split]
  set output [add_buffer sky130_fd_sc_hd__clkbuf_16 $name $net $driver_x $driver_y]
  $output setSigType CLOCK
  foreach entry [lrange $sinks $cut end] {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco: clock net $net_name at [format %.3f $worst] ns of slew, [expr {[llength $sinks] - $cut}] of\
    [llength $sinks] sinks from [format %.0f [lindex $sinks $cut 0]] um away moved to $name"
  incr clock_splits
}

# Leaf balancing again. The target is 0.2 ns after the median group, which in top-31 was the 95th percentile, with
# 4.909 to 5.315 ns for all groups but the five late ones. A group more than 0.1 ns later has the delay cells that
# clock attach put ahead of its driver taken out or made smaller, by the choice whose saving comes nearest its lateness
# without passing it by more than 0.15 ns, which keeps the group after the median. The smallest saving can be 0.35 ns
# (top-33: a group 0.22 ns late behind a clkbuf_2 of 0.37 ns and a clkdlybuf4s50 of 1.07 ns). A cell's delay after the
# change is scaled from its own measured delay by the ratio of the nominal delays at ss into a leaf buffer.
set means [clock_spread "before balancing" $own_latency]
set target [expr {[lindex $means [expr {[llength $means] / 2}]] + 0.2}]
set nominal {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.64
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.50
  sky130_fd_sc_hd__clkbuf_2 0.30
}

proc arrival_at {inst pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]] arrival_max_rise]
}

set clock_removed 0
set clock_resized 0
dict for {net_name pins} [clock_pins_by_net $own_latency] {
  set lateness [expr {[mean_arrival $pins] - $target}]
  if {$lateness <= 0.1} {
    continue
  }

  # the delay cells that drive this group alone, nearest the leaf first
  set chain {}
  set inst [net_driver [$block findNet $net_name]]
  while {$inst ne "NULL" && [$inst findITerm A] ne "NULL"} {
    set input [[$inst findITerm A] getNet]
    set upstream [net_driver $input]
    if {$upstream eq "NULL" || ![string match clock_delay_* [$upstream getName]]} {
      break
    }
    set fanout 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        incr fanout
      }
    }
    if {$fanout != 1} {
      break
    }
    set delay [expr {[arrival_at $upstream X] - [arrival_at $upstream A]}]
    lappend chain [list $upstream $delay]
    set inst $upstream
  }
  if {[llength $chain] == 0} {
    puts "eco: clock group $net_name is [format %.3f $lateness] ns late and has no delay cell of its own"
    continue
  }

  # every choice for each cell: kept, removed, or a smaller delay
  set choices {{0.0 {}}}
  foreach entry $chain {
    lassign $entry cell delay
    set master [[$cell getMaster] getName]
    set options [list [list 0.0 {}] [list $delay [list remove $cell]]]
    if {[dict exists $nominal $master]} {
      set own [dict get $nominal $master]
      dict for {other other_delay} $nominal {
        if {$other_delay < $own} {
          lappend options [list [expr {$delay * (1.0 - $other_delay / $own)}] [list resize $cell $other]]
        }
      }
    }
    set combined {}
    foreach choice $choices {
      foreach option $options {
        lappend combined [list [expr {[lindex $choice 0] + [lindex $option 0]}] \
          [concat [lindex $choice 1] [expr {[llength [lindex $option 1]] > 0 ? [list [lindex $option 1]] : {}}]]]
      }
    }
    set choices $combined
  }
  set best {0.0 {}}
  foreach choice $choices {
    set saving [lindex $choice 0]
    if {$saving <= $lateness + 0.15 && abs($lateness - $saving) < abs($lateness - [lindex $best 0])} {
      set best $choice
    }
  }

  set changes [lmap change [lindex $best 1] {
    concat [lindex $change 0] [[lindex $change 1] getName] [lindex $change 2]
  }]
  foreach change [lindex $best 1] {
    lassign $change action cell master
    if {$action eq "resize"} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$cell getName]]] $master
      incr clock_resized
      continue
    }
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $cell} {
        continue
      }
      if {[is_diode $load]} {
        odb::dbInst_destroy $load
      } else {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    lappend ::eco_edited_nets [$input getName]
    incr clock_removed
  }
  puts "eco: clock group $net_name [format %.3f $lateness] ns late, [format %.3f [lindex $best 0]] ns taken out\
    ([join $changes {, }])"
}
puts "eco: $clock_legs clock legs repeated, $clock_splits clock leaves split, $clock_removed clock delay cells removed\
  and $clock_resized made smaller, target [format %.3f $target] ns"
clock_spread "after balancing" $own_latency
