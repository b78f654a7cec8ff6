# pictures and congestion of one stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL

# Before the tree, each clock is one net to thousands of pins, which the router would take as one wire and which
# overflowed its edge counter at the top. The trial leaves those nets out.
if {[string index $::env(REPORT_STAGE) 0] < 4} {
  foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    [sta::sta_to_db_net $net] setSpecial
  }
}

# A trial global route gives the congestion; its result is not saved.
set stem $::env(REPORTS_DIR)/$::env(REPORT_STAGE)
global_route -verbose -allow_congestion -congestion_report_file ${stem}_congestion.rpt
gui::show "source $::env(LAYOUT_PICTURES)" false
