# ECO ON THE ROUTED DATABASE
# One round of repair on the filled, routed database, timed with the sign-off
# extraction of the slow and fast corners (ECO_SPEF_slow, ECO_SPEF_fast):
# slew, capacitance and fanout, a buffer on each port that meets logic
# directly, then setup and hold. Only new, resized and moved cells are
# legalized, the wires of every net that they touch are rebuilt by
# incremental global and detailed routing, and the rest of the layout stays
# as it was. The result replaces 6_1_fill.odb, from which the flow's final
# report and GDS steps then run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  if {![file exists $::env(ECO_SPEF_$corner)]} {
    error "ECO: no sign-off parasitics for the $corner corner at $::env(ECO_SPEF_$corner)"
  }
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc report_state {label} {
  puts "ECO $label:"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before"

# SNAPSHOT
# Master, location and orientation of every cell, to find what the repair
# changed.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
# Global routing takes the flow's layer adjustments, the level's own
# capacity included. Without them, and with
# no bound on its iterations, the incremental route of the partition's first
# round spent over 25 minutes in maze routing.
source $::env(FASTROUTE_TCL)
source $::env(FLOW_COMMON)/pre_global_route.tcl
# The top's own capacity: with the partition's, its first global route
# overflowed 28 times (run R08), and the ECO round there, which ran without
# it, left 6,314 violations after three detailed-route iterations.
if {[info exists ::env(GLOBAL_ROUTE_CAPACITY_TCL)]} {
  source $::env(GLOBAL_ROUTE_CAPACITY_TCL)
}
global_route -start_incremental -allow_congestion -congestion_iterations 10

# DRIVERS OF NETS OVER THEIR LIMITS
# repair_design judges the nets that it changes by their placement estimate,
# which takes a net across the partition's bank column straight over the
# macros rather than through a side strip, so a net that the extraction
# shows over its slew or capacitance limit can keep its driver: the
# partition's second round of run R12 changed nothing on 12 SRAM inputs at up
# to 0.694 ns against 0.595 ns. The driver of each such net becomes the
# strongest cell of its kind, judged on the extraction before any repair
# (after it, the top's round of run R12 found none left to upsize).
# A report names a pin as OpenSTA prints it, without the escapes that the
# database keeps in a hierarchical cell's name (u_read_address/read_address\[32\]),
# so the pin is found through OpenSTA: the database's own lookup found none
# of them, and the upsizing below skipped every such driver up to run R14.
proc eco_iterm {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "ECO: the report names $name, which OpenSTA does not find"
  }
  return [sta::sta_to_db_pin $pin]
}
with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -violators
}
proc is_dont_use {name} {
  foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}] {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
set upsized 0
set drivers [dict create]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set iterm [eco_iterm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] [$other getInst] }
  }
}
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind size]} continue
  set strongest $size
  foreach cell [get_lib_cells */${kind}_*] {
    if {[regexp "^${kind}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $strongest && ![is_dont_use [get_name $cell]]} {
      set strongest $other
    }
  }
  if {$strongest == $size} continue
  replace_cell $name ${kind}_$strongest
  puts "ECO: $name from $master to ${kind}_$strongest"
  incr upsized
}

# RESET TREE
# The placement's reset drive (reset_drive.tcl) sizes the reset's fan-out
# tree on the placement estimate; after routing run R25's top drove 266 fF
# from a sg13g2_buf_1 in that tree (fanout4437, a 1.67 ns edge, 1.30 ns of
# delay), and flat timing read -0.222 ns of recovery into u_channel1, which
# the partition's view, without the SDC's derates, hid from the top's own
# timing. The same sizing runs again here on the extraction.
set ::reset_drive_extracted 1
source $::env(FLOW_COMMON)/reset_drive.tcl

# DRIVERS STILL OVER THEIR CAPACITANCE LIMIT
# Upsizing does not raise a register's limit: run R14's partition kept a
# read-address register driving 340.7 fF (at most 300) through three ECO
# rounds, and run R13's top a ring-slave register driving 308.6 fF, each
# judged under its limit by the repair's estimate. Each driver that the
# extraction shows at 98% of its limit or above gets a
# sg13g2_buf_16 beside it, which takes all its loads.
# The drivers are read from the report's worst pins with their figures, not
# from its violators: OpenSTA compares a capacitance slack with zero to
# within 1e-15 F, so a driver up to 1 fF over its limit is no violator.
# Trial T3's partition kept u_window/bank_data[15] at 300.57 fF (at most
# 300) through a fourth round that way, while sign-off's electrical check
# failed it. The margin also covers the round's own rebuilt wiring.
set cap_margin 0.02
with_output_to_variable worst_caps {
  report_check_types -max_capacitance -max_count 1000 -digits 5
}
set cap_drivers {}
set cap_rows 0
foreach line [split $worst_caps "\n"] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> name limit cap]} continue
  incr cap_rows
  if {$cap >= (1.0 - $cap_margin) * $limit} {
    lappend cap_drivers $name
    puts [format "ECO: %s drives %.1f fF against %.1f" $name [expr {$cap * 1000}] [expr {$limit * 1000}]]
  }
}
if {$cap_rows == 0} {
  error "ECO: the capacitance report lists no pins"
}
set cap_buffers 0
foreach name $cap_drivers {
  set iterm [eco_iterm $name]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [[$iterm getInst] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
    -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name eco_cap_buffer$cap_buffers -net_name eco_cap_net$cap_buffers
  puts "ECO: eco_cap_buffer$cap_buffers takes the loads of $name"
  incr cap_buffers
}

# ELECTRICAL REPAIR
# The repair sizes the buffers it adds by their nets' placement estimates,
# which take a net across the partition's bank column straight over the
# macros; its one- and two-drive buffers then drove up to 256 fF of routed
# wire in run R12. It uses none weaker than sg13g2_buf_4, and no delay cell:
# with the weak buffers barred it split the partition's fan-outs with
# sg13g2_dlygate4sd cells, which put 1.5 ns on a read-data path (run R12).
# The delay cells come back for the hold repair below.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use {sg13g2_dlygate*}

# LONG DATA WIRES
# The repair above judges a wire by its placement estimate. A net that
# detailed routing took around the banks, through a side strip, can be three
# times as long: a read-address register by bank 0 is driven from the middle
# band over about 1,400 um of wire. Each net whose loads still see more than
# ECO_DATA_SLEW ns of slew at the slow corner gets a strong buffer beside its
# driver, which takes all its loads. An ECO_DATA_SLEW of 0 turns this off.
proc is_clock_or_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND CLOCK}}]
}
set data_buffers 0
foreach net [$block getNets] {
  if {[is_clock_or_supply $net]} continue
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set slew [get_property [sta::find_pin [get_full_name_of_iterm $iterm]] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  if {$::env(ECO_DATA_SLEW) <= 0 || $driver eq "" || $worst <= $::env(ECO_DATA_SLEW)} continue
  set box [[$driver getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location $location \
    -buffer_name eco_data_buffer$data_buffers -net_name eco_data_net$data_buffers
  puts [format "ECO: data buffer on %s, slew %.3f ns" [$net getName] $worst]
  incr data_buffers
}

# PORT BUFFERS
# Every port but the clock meets a buffer inside the block. A scan port that
# the chains' stitching joined to a flop after the flow buffered the ports has
# none.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]}]
}
proc is_diode {inst} {
  return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] eq "clk"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} continue
    if {[$bterm getIoType] eq "INPUT" && ![is_buffer $inst]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer $inst]} { set bare 1 }
  }
  if {!$bare} continue
  # An input's buffer takes all the port's loads; an output's buffer drives
  # the port alone.
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name eco_port_buffer$port_buffers -net_name eco_port_net$port_buffers
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$bterm getName]] -location $location \
      -buffer_name eco_port_buffer$port_buffers -net_name eco_port_net$port_buffers
  }
  puts "ECO: buffer on port [$bterm getName]"
  incr port_buffers
}

# LONG CLOCK WIRES
# The tree builder can leave a branch buffer driving sinks a band away: in
# the partition one drives leaf buffers and registers 1,000 um south of it,
# and their clock pins see 360 ps of slew at the typical corner (418 ps at
# the slow one, against a limit of 150 ps at the typical corner). A buffer goes
# beside each group of loads that lies more than ECO_CLOCK_REACH um from its
# driver and sees more than ECO_CLOCK_SLEW ns of slew at the slow corner, and
# drives that group alone. The SRAMs' early branch keeps its own buffers
# (macro_clock.tcl), since a buffer there would take from its lead. An
# ECO_CLOCK_SLEW of 0 turns this off.
set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
set slew_limit $::env(ECO_CLOCK_SLEW)
proc slow_slew {iterm} {
  return [get_property [sta::find_pin [get_full_name_of_iterm $iterm]] slew_max]
}
# A pin's own shapes, not its cell's outline: a partition's clock pin lies
# on its edge, and a buffer at the partition's centre would be legalized
# 880 um away.
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match macro_clock* [$net getName]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
  }
  if {$driver eq "" || [llength $loads] == 0} continue
  set origin [center $driver]
  set far {}
  foreach load $loads {
    if {[distance $origin [center $load]] > $reach} { lappend far $load }
  }
  # Far loads fall into groups of loads within half the reach of a group's
  # first member.
  while {[llength $far] > 0} {
    set first [center [lindex $far 0]]
    set group {}
    set rest {}
    foreach load $far {
      if {[distance $first [center $load]] <= $reach / 2} { lappend group $load } else { lappend rest $load }
    }
    set far $rest
    set worst 0.0
    foreach load $group {
      set worst [expr {max($worst, [slow_slew $load])}]
    }
    if {$slew_limit <= 0 || $worst <= $slew_limit} continue
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign [center $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta::find_pin [get_full_name_of_iterm $load]]
    }
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location $location \
      -buffer_name eco_clock_buffer$clock_buffers -net_name eco_clock_net$clock_buffers
    puts [format "ECO: clock buffer on %s for %d loads at %s um, slew %.3f ns" [$net getName] [llength $group] $location $worst]
    incr clock_buffers
  }
}

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.03 -verbose
remove_rebuffer_chains

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && $inst ni $changed} {
    lappend changed $inst
  }
}
check_placement -verbose

# WIRES
# Every net with a pin on a changed cell loses its wires, and incremental
# routing rebuilds them.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}

set destroyed 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed] cells changed or new, $upsized drivers upsized, $cap_buffers capacitance buffers, $data_buffers data buffers, $port_buffers port buffers, $clock_buffers clock buffers, wires of $destroyed nets rebuilt"
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The flow's metal fill goes before detailed routing, since the router does
# not see it and new wires would short to it, and comes back once the wires
# are rebuilt.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "ECO: removed $fills metal fill shapes"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 \
  -drc_report_iter_step 5]
append_env_var route_args OR_SEED -or_seed 1
detailed_route {*}$route_args
# The incremental global route may end with some congestion (the top's did,
# with 10 iterations and with 50), which its first detailed route resolves.
# Antenna repair reroutes its diodes' nets incrementally on the same grid,
# so it is allowed that congestion too: without it, the detailed route that
# followed stopped with DRT-0352 (guides congested) in the top's trial.
# One round of repair left two nets over the ratio in run R12's partition,
# since the detailed route after it moved their wires again: repair and
# route again, up to two rounds. In run R13's partition the first round
# cleared five of six nets and three more cleared none, each adding a diode
# to the same net.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  puts "ECO: antenna repair round $round"
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}

# GATES THAT THE DIODES LEAVE
# A diode that legalization had to move away from its gate joins the net
# beyond the long wire, and in run R13's partition one net kept a Metal2
# ratio of 401 (at most 200) through four rounds of diode repair in each ECO
# round (397 in sign-off). A buf_16 beside each gate that the check still names takes the long
# wire on an input of six times a two-input gate's area, and drives that gate
# alone.
proc antenna_violating_pins {report} {
  set pins {}
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*Net:} $line]} {
      set pin ""
    }
    if {$pin ne "" && [string match "*VIOLATED*" $line] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_diodes.log
set antenna_pins [antenna_violating_pins $::env(REPORTS_DIR)/eco_antennas_diodes.log]
if {[llength $antenna_pins]} {
  global_route -start_incremental -allow_congestion -congestion_iterations 10
  set gate_buffers {}
  foreach name $antenna_pins {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set iterm [eco_iterm $name]
    } else {
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set index [llength $gate_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_antenna_buffer$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set gate_net [odb::dbNet_create $block eco_antenna_net$index]
    $iterm disconnect
    $iterm connect $gate_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gate_net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend gate_buffers $buffer
    puts "ECO: eco_antenna_buffer$index drives $name alone, from [$net getName]"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $gate_buffers && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  detailed_route {*}$route_args
  puts "ECO: [llength $gate_buffers] antenna buffers"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
density_fill -rules $::env(FILL_CONFIG)
source $::env(FLOW_COMMON)/corridor_fill.tcl
puts "ECO: [llength [$block getFills]] metal fill shapes"

estimate_parasitics -global_routing
report_state "after, with global-route parasitics for the rebuilt nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO complete"
