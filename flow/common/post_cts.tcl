source $::env(FLOW_COMMON)/macro_clock.tcl

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
remove_rebuffer_chains
detailed_placement
source $::env(FLOW_COMMON)/check_legal.tcl
