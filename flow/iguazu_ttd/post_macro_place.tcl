source $::env(FLOW_COMMON)/check_macros.tcl
source $::env(FLOW_DIR)/pins.tcl
