# ============================================================================
# cts_post.tcl -- timing repair on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again with the tree built before the repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)

# Scan chains by tree leaf
source flow/lane/scan_restitch.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only hold is repaired in this pass. The setup misses that remain are a
# few stages of logic too deep, and repair over them gained 3% to 5% of the
# negative slack in 25 to 40 minutes of each run that was tried.
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
