source $::env(FLOW_COMMON)/check_supplies.tcl
source $::env(FLOW_DIR)/channels.tcl

# CHANNELS
# Signal routing stays out of the channels between partitions on every layer,
# up to the partitions' corridor (PARTITION_CORRIDOR um below their north
# edge). Level with the corridor, where the partitions leave Metal5 open, the
# channels stay open too: the top's nets cross them along the corridor and
# drop from the band into it through their vertical layers, since above the
# partitions the corridor has no vertical layer but TopMetal1. The
# obstructions come after the grid, whose TopMetal1 straps cross them.
set tech [[ord::get_db] getTech]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corridor [expr {round($::env(PARTITION_CORRIDOR) * $dbu)}]
foreach channel [channel_boxes] {
  lassign $channel x0 y0 x1 y1
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] $x0 $y0 $x1 [expr {$y1 - $corridor}]
  }
}
