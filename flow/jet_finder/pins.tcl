# pin placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

# pins on met3 tracks (offset 0.34, pitch 0.68), half a micron inside the edge
set west_x 0.5
set east_x [expr {$die_width - 0.5}]
proc place_column {names x y_low y_high} {
  set count [llength $names]
  set step [expr {($y_high - $y_low) / max(1, $count)}]
  set index 0
  foreach name $names {
    set y [expr {$y_low + ($index + 0.5) * $step}]
    set y [expr {0.34 + 0.68 * round(($y - 0.34) / 0.68)}]
    place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {1.0 0.3}
    incr index
  }
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Grid columns c-2 to c+5 run from south to north, as the columns lie in the top's input band.
set towers [ports_matching {grid_tower\[*}]
set west [concat [lrange $towers 0 191] grid_valid [lrange $towers 192 end]]
place_column $west $west_x 4.0 [expr {$die_height - 4.0}]

# scan at the south end of the east edge
set scan [concat scan_en [ports_matching {scan_in\[*}] [ports_matching {scan_out\[*}]]
place_column $scan $east_x 4.0 [expr {4.0 + 2.72 * [llength $scan]}]

# configuration and candidates around the clock and reset in the middle
set middle [expr {$die_height / 2}]
set south [concat [ports_matching {seed_threshold*}] [ports_matching {partition_index*}] [ports_matching {cand_sum*}]]
set north [concat [ports_matching {cand_position*}] cand_valid]
place_column $south $east_x [expr {0.15 * $die_height}] [expr {$middle - 10.0}]
place_column {clk rst_n} $east_x [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_column $north $east_x [expr {$middle + 10.0}] [expr {0.85 * $die_height}]
