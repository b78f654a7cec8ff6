source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_edit.tcl]

# The diodes go into free sites and no routed cell moves. In the session of the ECO's first route, the route after the
# diodes began at 28,343 violations and took 86 minutes, and it moved enough other nets to leave 64 antenna nets in
# sign-off (run top-10). A fresh session routes only what changed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair names its diodes from ANTENNA_1 up, starting at the first number free, and it crashed on the next name in
# use where the steps before had removed diodes and left gaps. The diodes are numbered afresh without gaps first.
set diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_[0-9]+$} [$inst getName]]} {
    lappend diodes $inst
  }
}
foreach inst $diodes {
  $inst rename "[$inst getName]_renumbered"
}
set number 0
foreach inst $diodes {
  $inst rename ANTENNA_[incr number]
}

# Antennas on the routed wires, with a margin, since a route that connects a diode can lengthen its net. Repair
# reroutes its nets incrementally, and without -allow_congestion it marks the guides congested wherever a GCell is
# left over, which detailed routing then refuses (DRT-0352 after the pin buffers' route in run top-38).
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
if {[repair_antennas -ratio_margin 10 -allow_congestion]} {
  route_changes {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_diodes.log

# A pin that its diodes leave over the rule joins its driver only through a layer above the one in breach, and in
# run top-17 repair had put 11 diodes on each of three SRAM data inputs to no effect. Such a pin gets a buffer beside
# it, whose input takes the long wire, and the diodes of its net go. Those new wires get their own diodes.
set violations [antenna_violations $::env(REPORTS_DIR)/eco_antennas_diodes.log]
dict for {name pins} $violations {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    dict unset violations $name
  }
}
if {[dict size $violations] > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set ::eco_edited_nets {}
  global_route -start_incremental
  set buffered 0
  dict for {name pins} $violations {
    incr buffered [buffer_antenna_pins [$block findNet $name] [dict keys $pins]]
  }
  puts "eco: $buffered pins still over the antenna rule after diodes buffered"
  detailed_placement
  foreach name [lsort -unique $::eco_edited_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$::env(ECO_OUTPUT).rpt
  route_changes {*}$route_args
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[repair_antennas -ratio_margin 10 -allow_congestion]} {
    route_changes {*}$route_args
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
