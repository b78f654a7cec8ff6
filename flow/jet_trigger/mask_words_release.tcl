# The mask words are fixed only to steer global placement. Released, repair can resize them and the legalizer can move
# them off the tap cells that a larger flop would cover.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match {u_control.u_registers.g_mask*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
