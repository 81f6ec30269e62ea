# EARLY SRAM CLOCK BRANCH
# Every SRAM is clocked MACRO_CLOCK_LEAD ahead of the register tree's mean at
# the slow corner. The branch is sized on placement parasitics, so it aims
# MACRO_CLOCK_LEAD_MARGIN further ahead where the extracted layout has
# shown the lead to fall short. The branch starts at the clock port: delay
# cells beside the port, a root buffer after them, a trunk buffer at the
# centre of the SRAMs and one leaf buffer at each SRAM's clock pins. Delay
# cells are added until the slowest SRAM pin comes within 0.1 ns of its
# target. They stand ahead of the root buffer, so that the wire from the
# port to the SRAMs is always driven by the root's buf_16: run R12 put them
# after it, and at the top, whose queue SRAMs lie 1 mm from the clock port,
# the last delay cell drove that wire; the extracted branch then came out
# 0.9 ns later than its placement estimate, and the SRAMs were clocked after
# the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  return $cell
}

# A net must not take a cell's name, since the written Verilog would then
# declare one name twice.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ROOT
set clock_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]
set port_box [[lindex [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getBPins] 0] getBBox]
set root [new_cell sg13g2_buf_16 macro_clock_root]
place_at $root [$port_box xMin] [expr {[$port_box yMin] - 20 * $dbu}]
[$root findITerm A] connect $clock_net
set root_net [new_net macro_clock_root_net]
[$root findITerm X] connect $root_net

# TRUNK AND LEAVES
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
set sum_x 0
set sum_y 0
set leaves {}
foreach inst_name [dict keys $macros] {
  set inst [$block findInst $inst_name]
  set x 0
  set y 0
  set pins [dict get $macros $inst_name]
  foreach pin_name $pins {
    set box [[$inst findITerm $pin_name] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set index [llength $leaves]
  set leaf [new_cell sg13g2_buf_8 macro_clock_leaf$index]
  place_at $leaf $x $y
  set leaf_net [new_net macro_clock_leaf${index}_net]
  [$leaf findITerm X] connect $leaf_net
  foreach pin_name $pins {
    [$inst findITerm $pin_name] connect $leaf_net
  }
  lappend leaves $leaf
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set trunk [new_cell sg13g2_buf_16 macro_clock_trunk]
place_at $trunk [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
[$trunk findITerm A] connect $root_net
set trunk_net [new_net macro_clock_trunk_net]
[$trunk findITerm X] connect $trunk_net
foreach leaf $leaves {
  [$leaf findITerm A] connect $trunk_net
}

# DELAY
proc latest_macro_arrival {} {
  set latest 0.0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name
    set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lead [expr {$::env(MACRO_CLOCK_LEAD) + ([info exists ::env(MACRO_CLOCK_LEAD_MARGIN)] ? $::env(MACRO_CLOCK_LEAD_MARGIN) : 0.0)}]
set target [expr {[mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow] - $lead}]
set arrival [latest_macro_arrival]
puts [format "SRAM clock: register mean less lead %.3f ns, SRAM branch %.3f ns" $target $arrival]
set delays 0
while {$arrival < $target - 0.1} {
  if {$delays == 24} {
    utl::error FLW 920 "The SRAM clock branch needs more than 24 delay cells."
  }
  set master [expr {$target - $arrival > 0.6 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_4"}]
  set delay [new_cell $master macro_clock_delay$delays]
  place_at $delay [[$root getBBox] xMin] [expr {[[$root getBBox] yMin] - (1 + $delays % 4) * 3.78 * $dbu}]
  set delay_net [new_net macro_clock_delay${delays}_net]
  set before [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $delay_net
  [$delay findITerm X] connect $delay_net
  [$delay findITerm A] connect $before
  incr delays
  estimate_parasitics -placement
  set arrival [latest_macro_arrival]
  puts [format "SRAM clock: %d delay cells, SRAM branch %.3f ns" $delays $arrival]
}
detailed_placement
estimate_parasitics -placement
set arrival [latest_macro_arrival]
puts [format "SRAM clock: branch of %d delay cells, slowest SRAM pin %.3f ns, lead %.3f ns at the slow corner" \
  $delays $arrival [expr {$target + $lead - $arrival}]]
