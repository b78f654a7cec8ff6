# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
