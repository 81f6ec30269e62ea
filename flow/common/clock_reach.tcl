# CLOCK REACH
# In the partition, cells stand only in bands between pairs of banks, so the
# tree builder's buffers in one band drive registers and leaf buffers in
# another band across a pair of banks, 440 um away. Run R12's partition had
# 357 ps of clock slew at three registers in the middle band, driven from the
# north band, and its south band's port registers came 0.57 ns after the
# register mean at the slow corner, behind two such wires. Two repairs follow
# the tree, before the SRAM branch takes its lead from the register mean:
#  1. Registers that lie more than CLOCK_REACH um above or below the buffer
#     that drives them get a buf_16 at their centre, which drives them from
#     their own band.
#  2. A tree buffer with a register more than CLOCK_LATE_NS after the
#     register mean at the slow corner is moved up the tree, one level at a
#     time (its input joins its driver's input net), while its driver is a
#     tree buffer, while the net that it joins stays within the Liberty fanout
#     limit of 8, and where its new input wire crosses no more banks than its
#     old one. A move must bring the branch's latest register in and leave its
#     earliest no more than CLOCK_EARLY_NS ahead of the mean. Only the topmost
#     late buffers move in each pass.
#     Run R13 moved buffers whose registers were all late, and took leaf
#     buffers in the south band off their repeater in the middle band onto a
#     buffer in the north band: that buffer then drove 1 mm of wire across two
#     bank pairs, and the south band's port registers came 0.65 ns after the
#     mean on the routed layout. The repeater itself now moves instead, and no
#     move takes a wire across a bank.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_REACH) * $dbu}]
set late $::env(CLOCK_LATE_NS)

proc clock_reach_is_tree_buffer {inst} {
  if {$inst eq "NULL"} { return 0 }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} { return 0 }
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  return [expr {[[$out getNet] getSigType] eq "CLOCK"}]
}

proc clock_reach_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_reach_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_reach_is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
    && ![clock_reach_is_tree_buffer [$iterm getInst]]}]
}

# 1. REPEATERS
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [clock_reach_driver $net]
  if {$driver eq "NULL" || ![clock_reach_is_tree_buffer [$driver getInst]]} continue
  lassign [clock_reach_center $driver] dx dy
  set far_below {}
  set far_above {}
  foreach iterm [$net getITerms] {
    if {![clock_reach_is_register_clock $iterm]} continue
    lassign [clock_reach_center $iterm] x y
    if {$y < $dy - $reach} { lappend far_below $iterm }
    if {$y > $dy + $reach} { lappend far_above $iterm }
  }
  foreach {side far} [list below $far_below above $far_above] {
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      lassign [clock_reach_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name clock_reach_buffer$repeaters
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $inst setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    puts [format "Clock reach: %s drives %d registers %s %s" $name [llength $far] $side [[$driver getInst] getName]]
    incr repeaters
  }
}
puts "Clock reach: $repeaters repeaters"

# 2. LATE BRANCHES
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set early $::env(CLOCK_EARLY_NS)

# The registers under a tree buffer, by instance name without the escapes
# that the database keeps. A clock gate in the branch takes its own registers
# along, so the search goes on through it.
proc clock_reach_registers {inst} {
  set found {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set sink [$iterm getInst]
      if {[clock_reach_is_tree_buffer $sink]} {
        lappend queue [[$sink findITerm X] getNet]
        continue
      }
      if {[clock_reach_is_register_clock $iterm]} {
        lappend found [string map {\\ {}} [$sink getName]]
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Clock arrival at a pin at the slow corner in ns, midway between the early
# and the late arrival of the rising edge, as sign-off takes the mean.
proc clock_reach_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp "\\($::env(EARLY_CLOCK_NAME) \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
    error "clock_reach: no arrival of $::env(EARLY_CLOCK_NAME) at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock arrival of every register at the slow corner on a fresh placement
# estimate. The SRAMs are left out, as in the register mean.
proc clock_reach_arrivals {} {
  estimate_parasitics -placement
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} { lappend macros [$master getName] }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -rise_clock $::env(EARLY_CLOCK_NAME) -edge_triggered] {
    set register [get_cells -of_objects $pin]
    if {[get_property $register ref_name] in $macros} continue
    dict set arrivals [get_full_name $register] [clock_reach_arrival $pin]
  }
  return $arrivals
}

proc clock_reach_mean {arrivals} {
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# Earliest, mean and latest arrival of the registers named.
proc clock_reach_spread {registers arrivals} {
  set times {}
  foreach name $registers {
    if {[dict exists $arrivals $name]} {
      lappend times [dict get $arrivals $name]
    }
  }
  if {![llength $times]} { return {} }
  return [list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}

# The banks that a wire between two pins passes, by height alone.
proc clock_reach_crossings {banks a b} {
  set low [tcl::mathfunc::min [lindex [clock_reach_center $a] 1] [lindex [clock_reach_center $b] 1]]
  set high [tcl::mathfunc::max [lindex [clock_reach_center $a] 1] [lindex [clock_reach_center $b] 1]]
  set count 0
  foreach bank $banks {
    lassign $bank bottom top
    if {$bottom < $high && $top > $low} { incr count }
  }
  return $count
}

# The bank rule stands in for a length limit. The placement estimate takes a
# wire straight over a bank, which the router takes round it, so a move that
# adds a crossing would look better than it is. Within a band the estimate
# holds, and the trial below judges the move. The earlier limit, a new driver
# at most CLOCK_REACH um further away than the old one, refused by 1 and 2 um
# the moves that the south band's branches needed on run R22's placement,
# because the tree's levels in the north band stand about 170 um apart.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend banks [list [$box yMin] [$box yMax]]
  }
}

# A move takes a buffer's input from its driver's output to its driver's
# input, so every register under it, the direct loads of non-leaf buffers
# included, gains about the delay from the one pin to the other. A move is
# tried only when that gain leaves its earliest register within CLOCK_EARLY_NS
# of the mean. It is then timed and undone unless its earliest register stays
# within the bound and its latest comes in by at least 5 ps. Run R20 moved a
# buffer on its registers' late mean, and its one direct register came 0.464 ns
# ahead of the mean at sign-off.
set moves 0
set refused {}
for {set pass 0} {$pass < 8} {incr pass} {
  set arrivals [clock_reach_arrivals]
  set mean [clock_reach_mean $arrivals]

  # Late branches that may move
  set movable [dict create]
  foreach inst [$block getInsts] {
    if {![clock_reach_is_tree_buffer $inst]} continue
    set name [$inst getName]
    if {$name in $refused} continue
    set registers [clock_reach_registers $inst]
    set spread [clock_reach_spread $registers $arrivals]
    if {![llength $spread]} continue
    lassign $spread earliest branch_mean latest
    if {$latest <= $mean + $late} continue
    set input [$inst findITerm A]
    set driver [clock_reach_driver [$input getNet]]
    if {$driver eq "NULL" || ![clock_reach_is_tree_buffer [$driver getInst]]} continue
    set parent_input [[[$driver getInst] findITerm A] getNet]
    set grand_driver [clock_reach_driver $parent_input]
    if {$grand_driver eq "NULL" || ![clock_reach_is_tree_buffer [$grand_driver getInst]]} continue
    if {[llength [$parent_input getITerms]] - 1 >= 8} continue
    if {[clock_reach_crossings $banks $grand_driver $input] > [clock_reach_crossings $banks $driver $input]} continue
    set gain [expr {[clock_reach_arrival [get_pins $name/A]] \
      - [clock_reach_arrival [get_pins [[$driver getInst] getName]/A]]}]
    if {$earliest - $gain < $mean - $early} continue
    dict set movable $name [list $registers $spread $parent_input [[$driver getInst] getName] [[$grand_driver getInst] getName]]
  }

  # Only the topmost movable buffer of a branch moves in a pass.
  set tried 0
  dict for {name entry} $movable {
    lassign $entry registers spread parent_input parent_name grand_name
    set ancestor [$block findInst $parent_name]
    set covered 0
    while {[clock_reach_is_tree_buffer $ancestor]} {
      if {[dict exists $movable [$ancestor getName]]} {
        set covered 1
        break
      }
      set up [clock_reach_driver [[$ancestor findITerm A] getNet]]
      if {$up eq "NULL"} break
      set ancestor [$up getInst]
    }
    if {$covered} continue
    if {[llength [$parent_input getITerms]] - 1 >= 8} continue

    # Trial move
    lassign $spread earliest branch_mean latest
    set inst [$block findInst $name]
    set old_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $parent_input
    set trial [clock_reach_arrivals]
    set new_mean [clock_reach_mean $trial]
    lassign [clock_reach_spread $registers $trial] new_earliest new_branch_mean new_latest
    incr tried
    set figures [format "earliest %.3f, mean %.3f, latest %.3f ns against all registers' %.3f ns" \
      $earliest $branch_mean $latest $mean]
    set result [format "earliest %.3f, latest %.3f ns against %.3f ns" $new_earliest $new_latest $new_mean]
    if {$new_earliest < $new_mean - $early || $new_latest > $latest - 0.005} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $old_net
      lappend refused $name
      puts "Clock reach: $name (its registers' $figures) stays under $parent_name, since the move would give $result"
      continue
    }
    puts "Clock reach: $name (its registers' $figures) moves from $parent_name to $grand_name, now $result"
    incr moves
  }
  if {!$tried} break
}

# A buffer whose every load moved away is removed, with its net.
set emptied {}
foreach inst [$block getInsts] {
  if {![clock_reach_is_tree_buffer $inst]} continue
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} { lappend emptied $inst }
}
foreach inst $emptied {
  set net [[$inst findITerm X] getNet]
  puts "Clock reach: [$inst getName] drives nothing after the moves and is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# PORT REGISTERS
# Every register that a path from or to a port other than the clock meets.
# The reset reaches every register, so in this partition these are all of them.
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set queue [list $net]
  set seen {}
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend port_registers [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach next [$inst getITerms] {
        if {$forward ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
        if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] ne "CLOCK"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
}
set arrivals [clock_reach_arrivals]
set mean [clock_reach_mean $arrivals]
puts [format "Clock reach: %d moves; register mean %.3f ns at the slow corner" $moves $mean]
# A register that the search above leaves out, on a falling edge for one,
# would still count in the mean that the port budgets use.
set reference [mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow]
if {abs($mean - $reference) > 0.001} {
  puts [format "Clock reach: WARNING the step's mean %.4f ns differs from the register mean %.4f ns" $mean $reference]
}
set port_registers [lsort -unique $port_registers]
lassign [clock_reach_spread $port_registers $arrivals] earliest port_mean latest
set timed 0
foreach name $port_registers {
  if {[dict exists $arrivals $name]} { incr timed }
}
puts [format "Clock reach: %d port registers from %.3f ns before to %.3f ns after the mean at the slow corner" \
  $timed [expr {$mean - $earliest}] [expr {$latest - $mean}]]
