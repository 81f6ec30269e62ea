# CLOCK FAN-OUT
# The tree builder's H-tree leaves out the buffers of levels whose branches
# are short, so over a compact group of registers (the 128 flops behind one
# of the RTL's clock gates, in one band) a buffer drove 16 leaf buffers, over
# the Liberty's fan-out limit of 8 that sign-off holds clocks to (run R22).
# Each clock net with more loads than the limit gets one buffer of its
# driver's kind for each group of at most that many loads, in order of their
# position along the longer side of their box, so every load of the net sees
# the same added level. CTS_CLUSTER_SIZE is that limit.
set block [ord::get_db_block]
set limit $::env(CTS_CLUSTER_SIZE)
set split 0

proc clock_fanout_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength $loads] <= $limit} continue
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} continue

  set xs {}
  set ys {}
  set placed {}
  foreach iterm $loads {
    lassign [clock_fanout_center $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $iterm $x $y]
  }
  set along [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set placed [lsort -integer -index $along $placed]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]

  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set name clock_fanout_buffer$split
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    incr split
  }
  puts [format "Clock fan-out: %s drove %d loads, now %d buffers of %s" [$net getName] [llength $loads] $groups [$master getName]]
}
puts "Clock fan-out: $split buffers"
