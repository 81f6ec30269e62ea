source $::env(FLOW_COMMON)/scan_chains.tcl
check_constraints "scan stitching"
