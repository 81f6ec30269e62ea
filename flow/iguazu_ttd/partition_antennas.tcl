source $::env(FLOW_COMMON)/pre_global_route.tcl

# TOP GLOBAL ROUTING CAPACITY
# The first global route of the top (run R08) ended with 28 overflows, all
# horizontal (18 on Metal3, 9 on Metal5), in the band's centre between
# x = 1,500 and 1,900 um, where the through bus, the partitions' samples to
# the beam unit and the queue's buses pass below the queue macros; Metal4
# was 9% used. Global routing at the top gives Metal3 and Metal5 more of
# their tracks than in the partition.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.05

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
