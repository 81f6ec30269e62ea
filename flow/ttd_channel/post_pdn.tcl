# TOP CORRIDOR
# The top's east-west nets (the through bus, the segment feed, the samples
# of the partitions west of the beam unit) cannot all pass beside the queue
# macros in the band above the partitions, where only Metal5 crosses the
# macros (runs/r17_area_recovery.rst). The partition therefore leaves Metal5
# to the top along its north edge: the top PARTITION_CORRIDOR um of its
# outline hold no Metal5 strap, via or signal wire, and the abstract leaves
# that strip open. The partition uses Metal5 for about 7% of its horizontal
# routing (run R16's global route), and the logic under the strip keeps its
# Metal1 rails and Metal4 straps, fed from the last Metal5 strap pair below.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corridor_bottom [expr {[$die yMax] - round($::env(PARTITION_CORRIDOR) * $dbu)}]
set metal5 [$tech findLayer Metal5]

proc via_reaches {sbox layer} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  if {$via eq "NULL"} {
    return 0
  }
  return [expr {[[$via getTopLayer] getName] eq [$layer getName] || [[$via getBottomLayer] getName] eq [$layer getName]}]
}

set removed_straps 0
set removed_vias 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    set doomed {}
    foreach sbox [$swire getWires] {
      if {[$sbox yMax] <= $corridor_bottom} continue
      if {[$sbox isVia]} {
        if {[via_reaches $sbox $metal5]} {
          lappend doomed $sbox
          incr removed_vias
        }
      } elseif {[$sbox getTechLayer] eq $metal5} {
        if {[$sbox yMin] < $corridor_bottom} {
          utl::error FLW 910 "Metal5 strap at y [expr {[$sbox yMin] / double($dbu)}] um crosses the corridor's edge at [expr {$corridor_bottom / double($dbu)}] um"
        }
        lappend doomed $sbox
        incr removed_straps
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
    }
  }
}
# The grid's pin shapes on the removed straps go with them.
set removed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $metal5 && [$shape yMax] > $corridor_bottom} {
        odb::dbBox_destroy $shape
        incr removed_pins
      }
    }
  }
}
odb::dbObstruction_create $block $metal5 [$die xMin] $corridor_bottom [$die xMax] [$die yMax]
puts "Top corridor: Metal5 kept free above y = [expr {$corridor_bottom / double($dbu)}] um; removed $removed_straps strap pieces, $removed_vias vias and $removed_pins pin shapes"
if {$removed_straps == 0} {
  utl::error FLW 911 "no Metal5 strap lay in the corridor: check PARTITION_CORRIDOR against the grid"
}

source $::env(FLOW_COMMON)/check_supplies.tcl
