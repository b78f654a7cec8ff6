# outline from the cell area at the specified utilization
set database [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]

  # Flops are counted at the size of their scan twins, which replace them right after the floorplan.
  set name [$master getName]
  set scan_name [regsub {__(e?)df} $name {__s\1df}]
  set scan_master [$database findMaster $scan_name]
  if {$scan_name ne $name && $scan_master ne "NULL"} {
    set master $scan_master
  }

  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set units [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / ($units * $units)}]

# The platform's tap cells stand 14 um apart in every other row, and they count towards the utilization.
set tap [$database findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {double([$tap getWidth]) / $units / 28.0}]
set core_area [expr {$cell_area / ($::env(PARTITION_UTILIZATION) / 100.0 - $tap_share)}]

# The plan gives each partition about 610 by 690 um, so the outline keeps that shape. The height is whole rows
# (2.72 um) and the width whole met4 pitches (0.92 um), so that the top's tracks meet the pins.
set aspect [expr {690.0 / 610.0}]
set core_height [expr {2.72 * round(sqrt($core_area * $aspect) / 2.72)}]
set core_width [expr {0.92 * ceil($core_area / $core_height / 0.92)}]

# margin for pin access at the east and west edges
set margin_x 4.6
set margin_y 2.72
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]
