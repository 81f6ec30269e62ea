# Partition outlines as {x0 y0 x1 y1} in database units, west to east.
proc partition_outlines {} {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ttd_channel"} {
      set outline [$inst getBBox]
      lappend outlines [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
    }
  }
  return [lsort -integer -index 0 $outlines]
}

# The channels between neighbouring partitions.
proc channel_boxes {} {
  set outlines [partition_outlines]
  set boxes {}
  foreach west [lrange $outlines 0 end-1] east [lrange $outlines 1 end] {
    lappend boxes [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
  }
  return $boxes
}

# The margins between the outer partitions and the die's west and east edges.
proc side_boxes {} {
  set outlines [partition_outlines]
  set die [[ord::get_db_block] getDieArea]
  lassign [lindex $outlines 0] x0 y0 x1 y1
  lassign [lindex $outlines end] x2 y2 x3 y3
  return [list [list [$die xMin] $y0 $x0 $y1] [list $x3 $y2 [$die xMax] $y3]]
}
