# Writes a copy of the routed partition with a long met3 stub on the wire of grid_tower[2], running inward from its
# pin, on which antenna_boundary.tcl must fail.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set bterm [$block findBTerm {grid_tower[2]}]
set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

# The stub is 400 um long because the top's driver and diodes can join the met3 piece at this pin, which lifts its
# limit from 400 to 3000 or more.
set die [$block getDieArea]
set length [ord::microns_to_dbu 400.0]
if {$x - [$die xMin] < [$die xMax] - $x} {
  set end [expr {$x + $length}]
} else {
  set end [expr {$x - $length}]
}

# append keeps the wire's own paths, where begin would replace them
set encoder [odb::dbWireEncoder]
$encoder append [[$bterm getNet] getWire]
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $end $y
$encoder end

write_db $::env(DAMAGED)
