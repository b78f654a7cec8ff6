# The mask words and the read capture registers are fixed only to steer global placement. Released, repair can resize
# them and the legalizer can move them off the tap cells that a larger flop would cover.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
