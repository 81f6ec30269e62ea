# SETUP REPAIR
# The stock flow repairs setup only after the clock tree. Repairing here makes
# the placed timing a fair estimate and leaves the tree step less to do. The
# second round follows the removal of the rebuffer chains that the first may
# leave.
repair_timing_helper -setup
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing_helper -setup
