# repair on global routing parasitics, as the flow's own, with overflow allowed in its incremental routes
# The router keeps the overflow setting of its last command, here the flow's incremental route after power recovery,
# which allows none. Repair reroutes the nets that it buffers with that setting, and stops (GRT-0232) where one GCell
# is left over by a track, so the setting is raised first.
grt::set_allow_congestion 1
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The flow's antenna repair works to the rule itself, and detailed routes longer than their guides left 622 nets over
# it in run top-7. This one works to 70% of each ratio.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# What the diodes left over the slew and capacitance limits, 102 pins at global route in run top-8. Margins of 50 in
# the repair before the diodes would spare this one, but that repair had done 1,000 of 39,000 nets in 17 minutes.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
