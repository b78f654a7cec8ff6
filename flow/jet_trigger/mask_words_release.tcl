# The mask words are fixed only to steer global placement. Released, repair can resize them and the legalizer can move
# them off the tap cells that a larger flop would cover.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_control.u_registers.g_mask*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# The chains are stitched on the globally placed flops. Stitched before global placement, their nets steered it: with
# the domains of chain 16 joined at their nearest ends, the placement changed enough that global routing of the
# channel between latency RAMs 1 and 2 ended with overflow, where top-10's had none (run top-12).
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# The stitch places each scan enable inverter at the first flop of its group, which global placement would have
# moved. Here global placement is over, so each one moves to the middle of its loads, the leaves first. Left where
# they were put, they drove their groups across whole rows of the chains, and in flow mode, where scan_en is timed,
# repair after the tree met 1,279 paths into the scan enable pins at up to -3.6 ns (run top-13).
foreach pattern {scan_enable_leaf_* scan_enable_driver_*} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
}
