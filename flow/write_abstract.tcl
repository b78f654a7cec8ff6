# Abstract views, one corner a session: with several corners loaded, the fast view would get the slow corner's
# clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} else {
  estimate_parasitics -placement
}

# constraints without port drivers and loads, in the flow's mode, which times scan and function together
set ::env(PARTITION_VIEW) 1
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef

# The abstract has no antenna values, so the top's router and antenna check would take a wire into the partition as
# unprotected by any gate and unseen. Each input pin gets the gate area of the cells that it drives inside, from the
# cell library's LEF, with the diodes on its net.
set gate_area [dict create]
set diff_area [dict create]
set cell_lef [open $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef]
while {[gets $cell_lef line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    set pin ""
  } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    dict set gate_area $master/$pin $area
  } elseif {[regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
    dict set diff_area $master/$pin $area
  }
}
close $cell_lef

# thickness and side area ratio against diode area, for each routing layer
set thickness [dict create]
set side_ratio [dict create]
set tech_lef [open $::env(TECH_LEF)]
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
  } elseif {[regexp {^\s+THICKNESS\s+([0-9.]+)} $line -> value]} {
    dict set thickness $layer $value
  } elseif {[regexp {ANTENNADIFFSIDEAREARATIO PWL \((.*)\) ;} $line -> points]} {
    dict set side_ratio $layer [regexp -all -inline {[0-9.]+} $points]
  }
}
close $tech_lef

proc ratio_at {points diode} {
  set ratio [lindex $points 1]
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} {
      break
    }
    if {$diode >= $x1} {
      set ratio [expr {$diode >= $x2 ? $y2 : $y1 + ($y2 - $y1) * ($diode - $x1) / ($x2 - $x1)}]
    }
  }
  return $ratio
}

# side area of a net's wire on each layer, in um2
proc side_areas {net thickness} {
  set areas [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      # a via reaches its upper layer
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getTopLayer] getName]
        set area 0.0
      } else {
        set layer [[$shape getTechLayer] getName]
        set perimeter [expr {2.0 * ([$shape getDX] + [$shape getDY]) / [ord::microns_to_dbu 1.0]}]
        set area [expr {$perimeter * [dict get $thickness $layer]}]
      }
      if {[dict exists $areas $layer]} {
        set area [expr {$area + [dict get $areas $layer]}]
      }
      dict set areas $layer $area
    }
  }
  return $areas
}

# The partition's own wire at a pin joins the top's wire on the pin's layer and above, and the top's check does not
# see it. An input's gate area is therefore lowered so that the top's wire passes, at the ratio without a diode, only
# where the two wires together pass with the partition's diodes on the net. The worst layer counts. An output's wire
# is protected by its driver only if it reaches the driver without climbing above the pin's layer. The abstract gives
# outputs no diode area, so the top then judges its own wire without the driver, which is stricter than the merged
# layout.
set pin_area [dict create]
set least_pin ""
set least_area 0.0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set hidden [side_areas $net $thickness]

  if {[$bterm getIoType] eq "OUTPUT"} {
    dict for {layer area} $hidden {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $pin_layer} {
        error "write_abstract: output [$bterm getName] reaches its driver through $layer, above its pin"
      }
    }
    continue
  }
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }

  set gate 0.0
  set diode 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    } elseif {[dict exists $diff_area $key]} {
      set diode [expr {$diode + [dict get $diff_area $key]}]
    }
  }
  if {$gate == 0.0} {
    error "write_abstract: input [$bterm getName] drives no gate with an antenna area"
  }
  set area $gate
  dict for {layer side} $hidden {
    if {[dict exists $side_ratio $layer]} {
      set points [dict get $side_ratio $layer]
      set allowed [expr {([ratio_at $points $diode] * $gate - $side) / [ratio_at $points 0.0]}]
      set area [expr {min($area, $allowed)}]
    }
  }
  if {$area <= 0.0} {
    error "write_abstract: the partition's wire at input [$bterm getName] alone breaks the antenna rule"
  }
  dict set pin_area [$bterm getName] $area
  if {$least_pin eq "" || $area < $least_area} {
    set least_pin [$bterm getName]
    set least_area $area
  }
}
puts [format "write_abstract: %d input gate areas, least %.4f um2 at %s" [dict size $pin_area] $least_area $least_pin]

set lef_file $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
set lef [open $lef_file]
set lines [split [read $lef] \n]
close $lef
set edited {}
set marked 0
foreach line $lines {
  lappend edited $line
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
  } elseif {[regexp {^\s+DIRECTION INPUT ;} $line] && [dict exists $pin_area $pin]} {
    lappend edited [format "    ANTENNAGATEAREA %.4f ;" [dict get $pin_area $pin]]
    incr marked
  }
}
if {$marked != [dict size $pin_area]} {
  error "write_abstract: antenna areas written on $marked of [dict size $pin_area] input pins"
}
set lef [open $lef_file w]
puts -nonewline $lef [join $edited \n]
close $lef
