source $::env(FLOW_COMMON)/pre_global_route.tcl

source $::env(FLOW_COMMON)/port_buffers.tcl
global_connect
detailed_placement
