source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE).odb 5_1_grt.sdc

# After an extraction in the same session the detailed router misread the routed wires, in a trial on run top-9:
# DRT-1010 (non-orthogonal wire) on 67 nets, and 740,000 violations in its first pass once every wire with an
# extended point was routed again, against none on the database as routed in a fresh session. The ECO therefore reads
# parasitics extracted in a session of their own, and this one writes no database.
# The kit's worst-case rules go with the slow corner and its best-case rules with the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner bound} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$bound.calibre
  write_spef $::env(RESULTS_DIR)/$::env(ECO_DATABASE)_$corner.spef
}

# the result as it stands, for the stage's log
if {[info exists ::env(ECO_REPORT)]} {
  set ::clock_tree_built 1
  source $::env(CONSTRAINTS_FILE)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_DATABASE)_$corner.spef
  }
  puts "extracted: $::env(ECO_DATABASE)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -violators
}
