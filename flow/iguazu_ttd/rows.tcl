source $::env(FLOW_COMMON)/rows.tcl
source $::env(FLOW_DIR)/channels.tcl

# CHANNELS AND SIDE MARGINS
# No logic of the top goes between the partitions or beside them, so the row
# pieces left there are removed. Port buffers keep the south strip.
set removed 0
foreach keepout [concat [channel_boxes] [side_boxes]] {
  lassign $keepout x0 y0 x1 y1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "Removed $removed row pieces between and beside the partitions"

# ROUTING STRIP
# The BAND_GAP um between the partitions' north edge and the band hold no
# rows: a strip for the east-west buses beside the partitions' corridor,
# with no cell pins to take its tracks. The band registers stand above it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {round(($::env(SOUTH_STRIP) + $::env(PARTITION_HEIGHT)) * $dbu)}]
set strip_top [expr {round(($::env(SOUTH_STRIP) + $::env(PARTITION_HEIGHT) + $::env(BAND_GAP)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Removed $removed rows in the routing strip above the partitions"
