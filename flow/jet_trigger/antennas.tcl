# The flow's own repair after global routing works to the rule itself, and detailed routes longer than their guides
# left 622 nets over it in run top-7. A second round here works to 70% of each ratio.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
