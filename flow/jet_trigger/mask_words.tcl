# Tower mask words stand beside the lanes that they mask, fixed there before the scan chains are stitched and the
# placement proper begins. Word w holds sector 0 of lanes 2w and 2w+1, and word w+8 the same towers in sector 1. Left
# free, all sixteen words gathered beside P2 around their read multiplexer, and their 512 wires out to the lanes
# overflowed the halo routes there (run top-6). Fences would serve, but the placer's region mode here counts the tap
# cells of the whole core into each fence and diverges (GPL-0305).
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# the lane pitch of the pin script
set lane_pitch [expr {($die_height - 40.0) / 16}]
set x_low [ord::microns_to_dbu 130.0]
set x_high [ord::microns_to_dbu 250.0]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_control\.u_registers\.g_mask\\\[(\d+)\\\]\.(.*)$} [$inst getName] -> word rest]} {
    dict lappend pairs [expr {$word % 8}] [list $word $rest $inst]
  }
}

# fixed cells already in the rows, the taps
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

for {set pair 0} {$pair < 8} {incr pair} {
  set middle [ord::microns_to_dbu [expr {20.0 + (2 * $pair + 1) * $lane_pitch}]]
  set cells [lmap entry [lsort -dictionary [dict get $pairs $pair]] { lindex $entry 2 }]
  set flops [llength [lsearch -all -glob [lmap cell $cells { $cell getName }] *.mask_value*]]
  if {$flops != 64} {
    error "mask_words: lanes [expr {2 * $pair}] and [expr {2 * $pair + 1}] have $flops mask flops, not 64"
  }

  # every other row from 50 um below the middle of the two lanes, with four sites between cells
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $middle - 50000 && [$box yMax] <= $middle + 50000 && [$box xMin] <= $x_low &&
        [$box xMax] >= $x_high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set index 0
  set row_number 0
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry y row
    if {[incr row_number] % 2 == 0 || $index >= [llength $cells]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($x_low - $origin + $site - 1) / $site) * $site}]
    set taken [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
    while {$index < [llength $cells]} {
      set inst [lindex $cells $index]
      set width [[$inst getMaster] getWidth]
      foreach span $taken {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width > $x_high} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width + 4 * $site}]
      incr index
    }
  }
  if {$index < [llength $cells]} {
    error "mask_words: [expr {[llength $cells] - $index}] cells of lanes [expr {2 * $pair}] and [expr {2 * $pair + 1}] found no site"
  }
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]
