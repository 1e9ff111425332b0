# ----------------------------------------------------------------------
# post_cts.tcl   Port budgets on the built tree, then repair
# ----------------------------------------------------------------------

# Port budgets follow the tree's mean arrival, so the constraints are
# read again once the tree exists and before any timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
