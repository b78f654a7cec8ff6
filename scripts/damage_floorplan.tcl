# Writes a copy of a placed partition with known faults, on which check_floorplan.tcl must fail: one grid pin moved
# to the east edge, and one scan flop taken off its chain.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set die [$block getDieArea]
set bterm [$block findBTerm {grid_tower[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - 1000}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]
  }
}

foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
    $scan_data disconnect
    break
  }
}

write_db $::env(DAMAGED)
