source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

# The extractor rewrites the wires of the nets that it extracts, and the detailed router misreads them afterwards
# (DRT-1010 on 81 nets and 700,000 shorts in its first pass in a trial on run top-9, against none on the database as
# routed). The ECO therefore reads parasitics extracted in a session of their own, and this one writes no database.
# The kit's worst-case rules go with the slow corner and its best-case rules with the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner bound} {slow max fast min} {
  extract_parasitics -ext_model_file $rules.$bound.calibre
  write_spef $::env(RESULTS_DIR)/5_4_eco_input_$corner.spef
}
