source $::env(FLOW_COMMON)/check_supplies.tcl
source $::env(FLOW_DIR)/channels.tcl

# CHANNELS
# Signal routing stays out of the channels between partitions on every layer.
# The obstructions come after the grid, whose TopMetal1 straps cross them.
set tech [[ord::get_db] getTech]
foreach channel [channel_boxes] {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] {*}$channel
  }
}
