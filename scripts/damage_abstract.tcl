# Writes a copy of the routed partition on which write_abstract.tcl must stop: the wire of cand_valid climbs from its
# pin to met4, so its driver no longer joins the pin on the pin's layer.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set bterm [$block findBTerm cand_valid]
set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

foreach via [$tech getVias] {
  if {[[$via getBottomLayer] getName] eq "met3" && [[$via getTopLayer] getName] eq "met4"} {
    break
  }
}

set wire [[$bterm getNet] getWire]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer met3] ROUTED
$encoder addPoint [expr {$x - [ord::microns_to_dbu 5.0]}] $y
$encoder addPoint $x $y
$encoder addTechVia $via
$encoder addPoint $x [expr {$y + [ord::microns_to_dbu 5.0]}]
$encoder end

write_db $::env(DAMAGED)
