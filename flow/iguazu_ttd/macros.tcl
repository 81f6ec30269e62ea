set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc instances_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# PARTITIONS
# The four channels stand in a row along the south edge, channel 0 in the west,
# all in R0, so each takes its inputs straight from the south pins below it.
set partitions {}
foreach inst [instances_of ttd_channel *u_channel*] {
  regexp {channel\D*(\d+)} [$inst getName] -> index
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
  error "expected partitions 0 to 3, found [dict keys $partitions]"
}
dict for {index inst} $partitions {
  set x [expr {$::env(PARTITION_SPACING) + $index * ($::env(PARTITION_WIDTH) + $::env(PARTITION_SPACING))}]
  place_macro -macro_name [$inst getName] -location [list $x $::env(SOUTH_STRIP)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
set band_bottom [expr {$::env(SOUTH_STRIP) + $::env(PARTITION_HEIGHT) + $::env(BAND_GAP)}]
set band_top [expr {$band_bottom + $::env(BAND_HEIGHT)}]

# SEGMENT QUEUE
# The two queue macros sit side by side along the band's north edge with their
# pins facing down (R0). The gap between them holds the beam output register
# under the beam_out pins.
set queue_gap 120.96
set queue {}
foreach inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_queue*] {
  dict set queue [$inst getName] $inst
}
if {[dict size $queue] != 2} {
  error "expected two queue macros, found [dict size $queue]"
}
set queue [lmap name [lsort -dictionary [dict keys $queue]] {dict get $queue $name}]
set queue_width [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[[lindex $queue 0] getMaster] getHeight] / double($dbu)}]
set middle [expr {0.48 * round($die_width / 2 / 0.48)}]
set queue_y [expr {0.005 * round(($band_top - $queue_height) / 0.005)}]
foreach inst $queue x [list [expr {$middle - $queue_gap / 2 - $queue_width}] [expr {$middle + $queue_gap / 2}]] {
  place_macro -macro_name [$inst getName] -location [list [expr {0.005 * round($x / 0.005)}] $queue_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# BAND REGIONS
# The registers that meet a partition's north ports stay in the lowest 35 um of
# the band above that partition, and the through bus's two stages in the upper
# part at a third and two thirds of the width. The regions must not overlap,
# since the legalizer cannot serve a cell from two of them. The ring slave,
# the time base and the beam unit have no region and follow their pins to the
# west end and the centre.
proc band_region {name x0 x1 y0 y1 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no instance matches $pattern for region $name"
  }
  puts "Region $name holds $count instances matching $pattern"
}

set strip_top [expr {$queue_y - 4}]
set split [expr {$band_bottom + 35.0}]
dict for {index inst} $partitions {
  set outline [$inst getBBox]
  band_region band$index [expr {[$outline xMin] / double($dbu)}] [expr {[$outline xMax] / double($dbu)}] $band_bottom $split u_band$index/*
}
set stage_width 240.0
foreach stage {1 2} {
  set centre [expr {$die_width * $stage / 3.0}]
  band_region thru$stage [expr {$centre - $stage_width / 2}] [expr {$centre + $stage_width / 2}] $split $strip_top u_thru_stage$stage/*
}
