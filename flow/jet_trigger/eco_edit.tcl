# netlist edits of the ECO, each of which leaves the names of the nets that it changed in ::eco_edited_nets
set ::diode_pattern {^sky130_fd_sc_hd__diode_[0-9]+$}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]}]
}

proc is_diode {inst} {
  return [regexp $::diode_pattern [[$inst getMaster] getName]]
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre_of_iterm {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The net of a pin, port or net named in a timing report. get_nets finds no bus port's net by its name, so in run
# top-24 the 16 scan_out and s_axi_rdata ports over the slew limit were skipped. A port's net is found through its
# driver instead. A macro's bus pin is found only by its name as printed, and in run top-31 the three SRAM read data
# pins over their capacitance limit were skipped.
proc violator_net {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $escaped]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] == 1} {
    return [get_nets -of_objects $pin]
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        return [get_nets -of_objects [get_pins $driver]]
      }
    }
  }
  return [get_nets -quiet $escaped]
}

# a buffer of its own master and name, driving a new net, placed at x y for legalization to finish
proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$buffer findITerm $pin] connect [$block findNet $supply]
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::eco_edited_nets [$input getName] [$output getName]
  return $output
}

# A buffer of its own master and name that takes over the driver's side of the net, so that the net keeps its name and
# the ports on it. Returns the new net between the driver and the buffer.
proc add_driver_buffer {master name net x y} {
  set block [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set input [odb::dbNet_create $block "${name}_net"]
  $driver disconnect
  $driver connect $input
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach {pin supply} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
    [$buffer findITerm $pin] connect [$block findNet $supply]
  }
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend ::eco_edited_nets [$input getName] [$net getName]
  return $input
}

# the net's diodes go, and the net is routed again
proc strip_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
      incr count
    }
  }
  lappend ::eco_edited_nets [$net getName]
  return $count
}

# whether a standard cell row covers the point, so that legalization has a site near it
proc on_a_row {x y} {
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# pins over the antenna rule in a report of check_antennas, as a dictionary of net names and pin names
proc antenna_violations {file} {
  set report [open $file]
  set violations [dict create]
  set net_name ""
  set pin_name ""
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      dict set violations $net_name $pin_name 1
    }
  }
  close $report
  return $violations
}

# A buffer beside each pin takes the pin off the long wire, whose end is then a gate five times the size of a flop's
# input. The net's diodes go. Returns the number of pins buffered.
proc buffer_antenna_pins {net pins} {
  set block [ord::get_db_block]
  strip_diodes $net
  set count 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the antenna report names pin $pin, which the database does not hold"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [centre_of_iterm $iterm] x y
    set output [add_buffer sky130_fd_sc_hd__buf_8 antenna_buffer_[incr ::antenna_buffers] $net $x $y]
    $iterm disconnect
    $iterm connect $output
    incr count
  }
  return $count
}
set ::antenna_buffers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] antenna_buffer_*]]

# Detailed routing of the changed nets. On the column-stitched top of run top-23 it stopped in its second pass with
# DRT-1231 on a readout RAM address pin whose net the ECO had not touched, and in run top-24 the next three address
# bits of the same port stopped it in turn. A route run again in the same session after the error kept the shapes of
# the failed attempt and ended at four times its violations, so each instance named in the error is written to a
# list, the session fails, and the make recipe runs it again. Every session of the stage then routes the signal nets
# of the listed instances anew.
set ::access_list $::env(RESULTS_DIR)/eco_access_instances.txt

proc route_changes {args} {
  set block [ord::get_db_block]
  set listed {}
  if {[file exists $::access_list]} {
    set channel [open $::access_list]
    set listed [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set rewired 0
  foreach name $listed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
  }
  if {[llength $listed] > 0} {
    puts "eco: $rewired nets of [join $listed {, }] routed anew"
  }

  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set added {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
    if {![regexp {^(.*)/[^/]+$} $pin -> name]} {
      error "eco: pin name $pin not understood"
    }
    if {[lsearch -exact [concat $listed $added] $name] < 0} {
      lappend added $name
    }
  }
  if {[llength $added] == 0} {
    error "eco: detailed route failed ($message)"
  }
  set channel [open $::access_list a]
  puts $channel [join $added "\n"]
  close $channel
  error "eco: pins without access point on [join $added {, }], listed for the next attempt"
}
