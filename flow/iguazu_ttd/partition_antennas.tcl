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

proc add_diode {net x y {prefix partition_antenna}} {
  set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] "$prefix$::partition_diodes"]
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

# LONG NETS
# Global routing judges a long net as one wire on its layer from driver to
# gate, which the driver's diffusion protects, so its antenna repair finds
# nothing to do. Detailed routing then hops such a wire over a blocked track
# (in run R17 Metal3 went up to Metal4 and Metal5 for 10 um beside a strap),
# and the gate's side of the hop is no longer joined to the driver until the
# upper layer is etched: 37 nets failed the antenna check after detailed
# routing, with Metal3 ratios up to 638 against 200, and the router's repair
# of them rerouted each whole net through the band (4,149 violations, then
# passes of up to 37 minutes in one worker). Each gate more than
# ANTENNA_REACH um (Manhattan) from its net's driver gets a diode beside it
# now, so that the router joins the two at the gate; in run R17 38 of the 42
# failing pins lay more than 150 um from their drivers, and the loads on a
# partition's outputs already have theirs.
set reach [expr {$::env(ANTENNA_REACH) * [$block getDbUnitsPerMicron]}]
set partition_diodes $::partition_diodes
proc pin_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver ""
  set from_partition 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_center [$iterm getBBox]]
      if {[[[$iterm getInst] getMaster] isBlock]} { set from_partition 1 }
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver [pin_center [$bterm getBBox]] }
    }
  }
  if {$driver eq "" || $from_partition} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match "sg13g2_antenna*" [$master getName]]} continue
    lassign [pin_center [$iterm getBBox]] x y
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) <= $reach} continue
    set box [[$iterm getInst] getBBox]
    add_diode $net [$box xMin] [$box yMin] long_net_antenna
  }
}
puts "Placed [expr {$::partition_diodes - $partition_diodes}] antenna diodes at gates more than $::env(ANTENNA_REACH) um from their drivers"
global_connect
detailed_placement
