# CORRIDOR FILL
# A level that leaves the top a corridor on CORRIDOR_LAYER along its north
# edge (flow/ttd_channel/post_pdn.tcl) takes the metal fill off it there, so
# that the top's wires over the corridor meet no fill of the level's.
if {[info exists ::env(CORRIDOR_LAYER)]} {
  set corridor_block [ord::get_db_block]
  set corridor_bottom [expr {[[$corridor_block getDieArea] yMax] - round($::env(PARTITION_CORRIDOR) * [$corridor_block getDbUnitsPerMicron])}]
  set corridor_fills 0
  foreach fill [$corridor_block getFills] {
    if {[[$fill getTechLayer] getName] ne $::env(CORRIDOR_LAYER)} continue
    set shape [$fill getRect]
    if {[$shape yMax] > $corridor_bottom} {
      odb::dbFill_destroy $fill
      incr corridor_fills
    }
  }
  puts "Corridor: removed $corridor_fills $::env(CORRIDOR_LAYER) fill shapes above y = [expr {$corridor_bottom / double([$corridor_block getDbUnitsPerMicron])}] um"
}
