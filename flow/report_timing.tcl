# timing of one stage at one corner and mode
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index $::env(REPORT_STAGE) 0]
if {[file exists $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
} else {
  estimate_parasitics -placement
}

if {$::env(REPORT_MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
}
set ::clock_tree_built [expr {$stage >= 4}]
source $::env(CONSTRAINTS_FILE)

# checks that the timer leaves out by default
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

report_units
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# cells without taps and fill
set cells 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  incr cells
  if {[$master findMTerm SCD] ne "NULL"} {
    incr flops
  }
}
puts "cells $cells, scan flops $flops"
