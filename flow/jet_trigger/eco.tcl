source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# parasitics as routed, for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_input_$corner.spef
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

# cells as routed
remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# The parasitics of the nets that repair leaves alone are extracted, so the margins are smaller than at placement.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper

# Only new and resized cells move in legalization. The clock structure stays locked as it was.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name] &&
      [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a cell that repair added, resized or moved loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets touched, $rewired of them had wires"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
detailed_route {*}$route_args

# Antennas on the routed wires, with a margin, since detailed routes run longer than their guides. The diodes' nets
# are routed again.
if {[repair_antennas -ratio_margin 10]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# the result on extracted parasitics, after the database is written, since extraction rewrites the wires
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner bound} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$bound.calibre
  write_spef $::env(RESULTS_DIR)/5_4_eco_output_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_output_$corner.spef
}
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
