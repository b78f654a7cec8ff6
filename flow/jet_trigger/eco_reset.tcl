# Repair at placement hung the partitions' reset pins on one chain of buffers that also feeds the top's registers on
# its way up the merge band. In run top-14 the core reset reached u_finder3 9.6 ns after the synchronizer, through 26
# buffers, and flat timing missed its recovery check by 0.165 ns. The buffer in front of each partition's reset pin is
# fed here from a trunk of its own instead: a hub at the height of the reset's source on the column's east side, then a
# branch of repeaters along the merge band.
set branch_step 350.0

# partitions and the buffer in front of each reset pin
set partitions {}
set column_west {}
set column_east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "jet_finder"} {
    continue
  }
  set leaf [net_driver [[$inst findITerm rst_n] getNet]]
  if {![is_buffer $leaf]} {
    error "eco: the reset pin of [$inst getName] has no buffer of its own"
  }
  lappend partitions $inst $leaf
  set box [$inst getBBox]
  lappend column_west [ord::dbu_to_microns [$box xMin]]
  lappend column_east [ord::dbu_to_microns [$box xMax]]
}
set column_west [tcl::mathfunc::min {*}$column_west]
set column_east [tcl::mathfunc::max {*}$column_east]

# source: the first driver ahead of the buffers
set source [[[lindex $partitions 1] findITerm A] getNet]
while {[is_buffer [net_driver $source]]} {
  set source [[[net_driver $source] findITerm A] getNet]
}
lassign [location_of [net_driver $source]] source_x source_y
puts "eco: reset trunk from [$source getName] at ($source_x, $source_y)"

# Trunk to a hub east of the partition column, which it crosses only where the source lies west of it. A source in
# the merge band feeds the hub directly: in run top-36 the synchronizer stood there, and a trunk by way of the
# column's west edge crossed P2 twice, 770 um each way, on a clkinvlp_4 that then took 2.1 ns.
set hub_x [expr {$column_east + 16.0}]
set hub_input $source
if {$source_x < $column_west} {
  set hub_input [add_buffer sky130_fd_sc_hd__buf_16 reset_trunk_west $source [expr {$column_west - 12.0}] $source_y]
}
set hub [add_buffer sky130_fd_sc_hd__buf_16 reset_trunk_east $hub_input $hub_x $source_y]

# one branch a partition
foreach {partition leaf} $partitions {
  lassign [location_of $leaf] leaf_x leaf_y
  set distance [expr {$leaf_y - $source_y}]
  set steps [expr {int(ceil(abs($distance) / $branch_step))}]
  set input $hub
  for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$source_y + $distance * $step / $steps}]
    set input [add_buffer sky130_fd_sc_hd__buf_8 reset_branch_[$partition getName]_$step $input $hub_x $y]
  }
  set pin [$leaf findITerm A]
  set old [$pin getNet]
  $pin disconnect
  $pin connect $input
  lappend ::eco_edited_nets [$input getName]

  # buffers left without a load go, back to the first one that still drives something
  while {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
        incr loads
      }
    }
    set driver [net_driver $old]
    if {$loads > 0 || ![is_buffer $driver]} {
      lappend ::eco_edited_nets [$old getName]
      break
    }
    set upstream [[$driver findITerm A] getNet]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    puts "eco: [$driver getName] fed only [$partition getName]'s reset, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  puts "eco: [$partition getName] reset from [$leaf getName] at ($leaf_x, $leaf_y), $steps segments"
}
