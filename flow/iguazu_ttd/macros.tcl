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
# The two queue macros stand side by side along the band's north edge with
# their pins facing down (R0), at the west end beside the ring slave and the
# register file that push into them, so that the band's centre and east keep
# their full height for the beam unit. The low half of each row is in the west
# macro. A margin of QUEUE_MARGIN um at the west end takes the through bus and
# the control ring from their pins down into the band without crossing a macro.
set queue {}
foreach inst [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist *u_queue*] {
  dict set queue [$inst getName] $inst
}
if {[dict size $queue] != 2} {
  error "expected two queue macros, found [dict size $queue]"
}
set queue_low [lsearch -inline -all [dict keys $queue] *low*]
set queue_high [lsearch -inline -all [dict keys $queue] *high*]
if {[llength $queue_low] != 1 || [llength $queue_high] != 1} {
  error "expected one low and one high queue macro, found [dict keys $queue]"
}
set queue_low [dict get $queue $queue_low]
set queue_high [dict get $queue $queue_high]
set queue_width [expr {[[$queue_low getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[$queue_low getMaster] getHeight] / double($dbu)}]
set queue_y [expr {0.005 * round(($band_top - $queue_height) / 0.005)}]
set west_edge [expr {[[[dict get $partitions 0] getBBox] xMin] / double($dbu)}]
set east_edge [expr {[[[dict get $partitions 3] getBBox] xMax] / double($dbu)}]
set queue_x [expr {0.005 * round(($west_edge + $::env(QUEUE_MARGIN)) / 0.005)}]
foreach inst [list $queue_low $queue_high] x [list $queue_x [expr {$queue_x + $queue_width + $::env(QUEUE_GAP)}]] {
  place_macro -macro_name [$inst getName] -location [list [expr {0.005 * round($x / 0.005)}] $queue_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# BAND REGIONS
# The registers that meet a partition's north ports stay in the lowest 9 rows
# of the band above that partition. The through bus's first stage stays in the
# west margin by its pins, and its second stage in the last THRU_MARGIN um of
# the band by the east pins. The beam unit takes the BEAM_REGION_WIDTH um of
# the band west of that, under the beam_out pins, so that its adder and
# multipliers stay together. The ring slave, the register file, the time base
# and the queue's control have no region: the placer reads a region's area as
# its bounding box, so one drawn around the queue macros put cells over them,
# which legalization could not place (run R12). Regions must not overlap,
# since the legalizer cannot serve a cell from two of them, and their edges
# lie on row boundaries, since it uses only the rows that a region holds whole.
proc band_region {name boxes patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no instance matches $patterns for region $name"
  }
  puts "Region $name holds $count instances matching $patterns"
}

# Region edges lie on row boundaries, since the legalizer uses only the rows
# that a region holds whole.
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set row_height 3.78
set split [expr {$band_bottom + 9 * $row_height}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
dict for {index inst} $partitions {
  set outline [$inst getBBox]
  band_region band$index [list [list [expr {[$outline xMin] / double($dbu)}] $band_bottom [expr {[$outline xMax] / double($dbu)}] $split]] u_band$index/*
}
band_region thru1 [list [list $west_edge $split [expr {$queue_x - $halo}] $die_top]] u_thru_stage1/*
set beam_east [expr {$east_edge - $::env(THRU_MARGIN)}]
band_region thru2 [list [list $beam_east $split $east_edge $die_top]] u_thru_stage2/*
set beam_west [expr {$beam_east - $::env(BEAM_REGION_WIDTH)}]
band_region beam [list [list $beam_west $split $beam_east $die_top]] u_beam/*
