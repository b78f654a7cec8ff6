# Each SRAM read capture register stands in the channel row nearest its dout pin, fixed there while global placement
# runs. Left to the placer, the 64 capture registers of a channel gathered around its middle with the collar logic,
# up to 200 um from their pins, and three dout nets were over the macro's 27.56 fF limit at ss (run top-31).
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# spans in each row taken by fixed cells, the taps
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc span_free {taken y low high} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    lassign $span other_low other_high
    if {$low < $other_high && $high > $other_low} {
      return 0
    }
  }
  return 1
}

set placed 0
foreach macro [$block getInsts] {
  if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
    continue
  }
  set macro_box [$macro getBBox]
  set macro_middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]

  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
        lappend registers [$load getInst]
      }
    }
    if {[llength $registers] != 1} {
      error "capture_registers: [[$iterm getNet] getName] has [llength $registers] registers, not one"
    }
    set register [lindex $registers 0]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set south [expr {[$pin_box yMin] < $macro_middle}]

    # the two rows nearest the pin's edge that reach under the pin, nearest first
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
        continue
      }
      if {$south && [$box yMax] <= [$macro_box yMin]} {
        lappend rows [list [expr {[$macro_box yMin] - [$box yMax]}] $row]
      } elseif {!$south && [$box yMin] >= [$macro_box yMax]} {
        lappend rows [list [expr {[$box yMin] - [$macro_box yMax]}] $row]
      }
    }
    set rows [lrange [lmap entry [lsort -integer -index 0 $rows] { lindex $entry 1 }] 0 1]
    if {[llength $rows] == 0} {
      error "capture_registers: no row beside [$macro getName]/[[$iterm getMTerm] getName]"
    }

    # centred under the pin, or the nearest free span to the east
    set width [[$register getMaster] getWidth]
    set found 0
    for {set step 0} {$step < 200 && !$found} {incr step} {
      foreach row $rows {
        set box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$pin_x - $width / 2 + $step * $site_width}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {[span_free $taken [$box yMin] $x [expr {$x + $width}]] && $x + $width <= [$box xMax]} {
          $register setOrient [$row getOrient]
          $register setLocation $x [$box yMin]
          $register setPlacementStatus FIRM
          dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
          set found 1
          break
        }
      }
    }
    if {!$found} {
      error "capture_registers: no free site near [$macro getName]/[[$iterm getMTerm] getName]"
    }
    incr placed
  }
}
puts "capture_registers: $placed read capture registers placed beside their pins"
