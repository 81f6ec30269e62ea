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

# NORTH OF THE QUEUE MACROS
# The rows between the queue macros and the north edge meet no Metal4 strap
# over the macros' width, so their rails would be fed only from the macros'
# ends, 1.4 mm apart: they are cut back to the macros' halo.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set removed 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} continue
  set macro [$inst getBBox]
  set west [expr {[$macro xMin] - round($halo * $dbu)}]
  set east [expr {[$macro xMax] + round($halo * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$macro yMax] || [$box xMax] <= $west || [$box xMin] >= $east} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($west - $x0) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $width
    }
    set first [expr {$x0 + int(ceil(double($east - $x0) / $width)) * $width}]
    set east_sites [expr {($x1 - $first) / $width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $first $y $orient HORIZONTAL $east_sites $width
    }
    incr removed
  }
}
puts "Cut $removed rows back to the queue macros' halo north of them"
