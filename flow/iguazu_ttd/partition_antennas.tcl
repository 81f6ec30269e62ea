source $::env(FLOW_COMMON)/pre_global_route.tcl

source $::env(GLOBAL_ROUTE_CAPACITY_TCL)
source $::env(FLOW_COMMON)/port_buffers.tcl

# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so the router can leave
# a long top-level wire on a partition input, or on a gate that a partition
# output drives, with no diode. One diode goes beside each such pin before
# global routing.
set block [ord::get_db_block]
set ::partition_diodes 0

proc add_diode {net x y} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] "partition_antenna$::partition_diodes"]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::partition_diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttd_channel"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set outline [$inst getBBox]
      if {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
        add_diode $net [$box xMin] [expr {[$outline yMax] + 2 * [$block getDbUnitsPerMicron]}]
      } else {
        add_diode $net [$box xMin] [expr {[$outline yMin] - 6 * [$block getDbUnitsPerMicron]}]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          set box [[$load getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "Placed $::partition_diodes antenna diodes at the partitions' pins"
global_connect
detailed_placement
