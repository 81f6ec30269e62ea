# RING BANKS
# The four banks stand in one column in the middle of the partition, bank 0 in
# the south. Banks 0 and 2 face their pins down (R0), banks 1 and 3 up (MX), so
# banks 0 and 1 abut back to back with bank 0's access in the south band and
# bank 1's in the middle band, and banks 2 and 3 likewise around the north band.
# The south and middle bands hold little more than the banks' access logic, so
# that the Farrow units, the window and the trajectory share one north band and
# no unit is split across a pair of banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist" && [string match *u_bank* [$inst getName]]} {
    regexp {bank\D*(\d+)} [$inst getName] -> index
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
  error "expected ring banks 0 to 3, found [dict keys $banks]"
}

set south_band 41.58
set middle_band 63.20
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]

# The column is centred on a site boundary, which leaves the two side strips of
# about 60 um for the vertical buses.
set core_width [expr {[$core dx] / double($dbu)}]
set x [expr {[$core xMin] / double($dbu) + 0.48 * round(($core_width - $bank_width) / 2 / 0.48)}]
set y0 [expr {[$core yMin] / double($dbu) + $south_band}]
set y2 [expr {$y0 + 2 * $bank_height + $middle_band}]

foreach {index y orientation} [list 0 $y0 R0 1 [expr {$y0 + $bank_height}] MX 2 $y2 R0 3 [expr {$y2 + $bank_height}] MX] {
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SIDE STRIPS
# The strips beside each pair of banks carry only the vertical buses. The
# placer would otherwise spread tightly connected logic through them across
# the banks, and the buses would find no free track.
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
proc blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
foreach {y_bottom y_top} [list $y0 [expr {$y0 + 2 * $bank_height}] $y2 [expr {$y2 + 2 * $bank_height}]] {
  blockage $core_x0 [expr {$y_bottom - $halo}] $x [expr {$y_top + $halo}]
  blockage [expr {$x + $bank_width}] [expr {$y_bottom - $halo}] $core_x1 [expr {$y_top + $halo}]
}
