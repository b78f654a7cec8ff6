# Writes a copy of a placed partition with known faults, on which check_floorplan.tcl must fail: one grid pin moved
# to the east edge, one scan flop taken off its chain, and the port buffer of cand_valid moved 100 um into the core.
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

set buffer [[lindex [[[$block findBTerm cand_valid] getNet] getITerms] 0] getInst]
set location [$buffer getLocation]
$buffer setLocation [expr {[lindex $location 0] - [ord::microns_to_dbu 100.0]}] [lindex $location 1]

write_db $::env(DAMAGED)
