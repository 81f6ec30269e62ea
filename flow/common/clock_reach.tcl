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
#  2. A tree buffer whose registers arrive on average more than
#     CLOCK_LATE_NS after the register mean at the slow corner is moved up
#     the tree, one level at a time (its input joins its driver's input net),
#     while that holds, while its driver is a tree buffer, while the net that
#     it joins stays within the Liberty fanout limit of 8, and where its new
#     driver lies no more than CLOCK_REACH um further from it than its old
#     one. Only the topmost late buffers move in each pass.
#     Run R13 moved buffers whose registers were all late, and took leaf
#     buffers in the south band off their repeater in the middle band onto a
#     buffer in the north band: that buffer then drove 1 mm of wire across two
#     bank pairs, and the south band's port registers came 0.65 ns after the
#     mean on the routed layout. The repeater itself now moves instead, since
#     its registers are late on average, and no move lengthens a wire.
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

# The registers under a tree buffer, as OpenSTA pin names.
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
      } elseif {[clock_reach_is_register_clock $iterm]} {
        lappend found "[$sink getName]/CLK"
      }
    }
  }
  return $found
}

proc clock_reach_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc clock_reach_distance {a b} {
  lassign [clock_reach_center $a] ax ay
  lassign [clock_reach_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set moves 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow]
  set late_buffers {}
  foreach inst [$block getInsts] {
    if {![clock_reach_is_tree_buffer $inst]} continue
    set registers [clock_reach_registers $inst]
    if {![llength $registers]} continue
    set branch_mean [clock_reach_mean $registers]
    if {$branch_mean > $mean + $late} {
      dict set late_buffers [$inst getName] $branch_mean
    }
  }
  # The late buffers that may move: a tree buffer drives them, another tree
  # buffer drives that one, the net they would join has room, and their
  # input wire grows by no more than the reach.
  set movable [dict create]
  dict for {name branch_mean} $late_buffers {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set driver [clock_reach_driver [$input getNet]]
    if {$driver eq "NULL" || ![clock_reach_is_tree_buffer [$driver getInst]]} continue
    set parent_input [[[$driver getInst] findITerm A] getNet]
    set grand_driver [clock_reach_driver $parent_input]
    if {$grand_driver eq "NULL" || ![clock_reach_is_tree_buffer [$grand_driver getInst]]} continue
    if {[llength [$parent_input getITerms]] - 1 >= 8} continue
    if {[clock_reach_distance $grand_driver $input] > [clock_reach_distance $driver $input] + $reach} continue
    dict set movable $name [list $branch_mean $parent_input [[$driver getInst] getName] [[$grand_driver getInst] getName]]
  }
  # Only the topmost movable buffer of a branch moves in a pass.
  set moved 0
  dict for {name entry} $movable {
    lassign $entry branch_mean parent_input parent_name grand_name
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
    set inst [$block findInst $name]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $parent_input
    puts [format "Clock reach: %s (its registers' mean %.3f ns, all registers' %.3f ns) moves from %s to %s" \
      $name $branch_mean $mean $parent_name $grand_name]
    incr moved
    incr moves
  }
  if {!$moved} break
}
estimate_parasitics -placement
set mean [mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow]
puts [format "Clock reach: %d moves; register mean %.3f ns at the slow corner" $moves $mean]
