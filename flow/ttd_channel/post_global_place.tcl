# NORTH BAND
# The window's tap selection belongs in the north band, where the taps meet
# the Farrow units (doc/plan.rst, Floorplan). Placed with revision 0.1.4, up
# to 447 of its gates went south of it, towards the pins of banks 0 to 2,
# bank 3's data registers followed them, and the nets that cross banks 2 and
# 3 went from 238 to 313, over the 306 tracks of the side strips (Metal2 and
# Metal4 are blocked over the banks): global routing overflowed 3,366 times.
# Each such cell of the window, the interpolator and the trajectory moves
# straight north into a slab of WINDOW_ROWS rows above bank 3's access rows,
# and the legalizer settles it. The data registers of banks 0 to 2 stay by
# their banks' pins. A placement region did not serve: the global placer
# counted 108,864 um2 of fixed area in a 36,723 um2 region and diverged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The band's foot is the first row boundary above the banks.
set foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set foot [expr {max($foot, [[$inst getBBox] yMax])}]
  }
}
set foot [expr {$row_height * int(ceil(double($foot) / $row_height))}]
set slab_bottom [expr {$foot + $::env(WINDOW_OFFSET) * $row_height}]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_window/bank_data\\?\[(\d+)\\?\]} $name -> bit] && $bit < 96} continue
  if {![string match u_window/* $name] && ![string match u_interpolator/* $name] && ![string match u_trajectory/* $name]} continue
  lassign [$inst getLocation] x y
  if {$y >= $foot} continue
  set row [expr {$moved % $::env(WINDOW_ROWS)}]
  $inst setLocation $x [expr {$slab_bottom + $row * $row_height}]
  incr moved
}
puts [format "North band: %d cells of the window, the interpolator and the trajectory moved above %.2f um" $moved [expr {double($slab_bottom) / $dbu}]]

source $::env(FLOW_COMMON)/post_global_place.tcl
