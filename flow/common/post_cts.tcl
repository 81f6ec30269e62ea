# The tree's buffers are first held to the Liberty's fan-out limit
# (clock_fanout.tcl), so that the steps below time the tree as it stays.
source $::env(FLOW_COMMON)/clock_fanout.tcl
# At the top, the register tree's delay chain is first trimmed to the
# partitions' clock arrival (partition_clock.tcl); the SRAM branch then
# takes its lead from the trimmed register tree.
if {[info exists ::env(PARTITION_MASTER)]} {
  source $::env(FLOW_COMMON)/partition_clock.tcl
}
# Where cells stand in bands between macros, the tree's long wires across
# them are repaired first (clock_reach.tcl).
if {[info exists ::env(CLOCK_REACH)]} {
  source $::env(FLOW_COMMON)/clock_reach.tcl
}
source $::env(FLOW_COMMON)/macro_clock.tcl
# In the partition the clock port then drives one buffer (clock_port_buffer.tcl).
if {[info exists ::env(CLOCK_PORT_BUFFER)]} {
  source $::env(FLOW_COMMON)/clock_port_buffer.tcl
}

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
