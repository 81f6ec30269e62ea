# The top's placement repair ends with its reset drive (reset_drive.tcl),
# then the setup repair that both levels share.
source $::env(FLOW_COMMON)/reset_drive.tcl
source $::env(FLOW_COMMON)/post_resize.tcl
