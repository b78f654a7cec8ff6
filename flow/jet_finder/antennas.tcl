# The flow's repair of slew and capacitance runs before its antenna repair, and the diodes then left 24 pins over
# their limits at ss after routing in run finder-8 (a nand2_1 with five diodes on its net at 1.86 ns). Drivers are
# sized again here with the diodes in place, with the flow's margins.
estimate_parasitics -global_routing
repair_design -slew_margin 50 -cap_margin 50 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
