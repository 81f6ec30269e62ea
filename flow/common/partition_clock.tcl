# PARTITION CLOCK BALANCE
# The tree builder balances the top's registers against the partitions'
# clock pins with a chain of delay buffers (delaybuf_*) ahead of the register
# tree, sized from the partition view's clock insertion and its own delay
# estimates. In run R08 that chain held 21 buffers (2.4 ns), and the top's
# registers came out at a mean of 3.96 ns at the slow corner on the extracted
# layout, while the partitions' boundary registers sat at 2.93 to 3.06 ns:
# the partitions launched about 0.9 ns ahead of the top's registers that
# capture their outputs, the cause of the flat hold misses at the boundary.
#
# Here the chain loses buffers from its root end until the top's register
# mean at the slow corner, by placement estimates, is no later than the
# latest arrival at a partition's clock pin plus the view's
# max_clock_tree_path at the slow corner (PARTITION_CLOCK_VIEW), less
# PARTITION_CLOCK_MARGIN. The margin holds what an extracted layout shows
# between these estimates and the registers' real arrivals, measured again
# whenever the partition's tree changes (the level's config.mk gives the run).
# In run R08 the top's registers read 0.21 ns later there, the partitions'
# clock pins 0.27 ns earlier (0.99 against 1.26 ns), and the partitions'
# boundary registers sat 0.17 ns before their latest register (2.07 against
# 2.24 ns behind the pin).
set block [ord::get_db_block]

proc partition_insertion {view} {
  set text [read [set channel [open $view]]]
  close $channel
  if {![regexp {timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 930 "No max_clock_tree_path rise value in $view"
  }
  return $value
}

proc partition_pin_arrival {master} {
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest eq ""} {
    utl::error FLW 931 "No clock arrival at an instance of $master"
  }
  return $latest
}

# The chain's first buffer is the one that the clock port drives.
proc chain_head {block} {
  set port_net [[$block findBTerm $::env(EARLY_CLOCK_PORT)] getNet]
  foreach iterm [$port_net getITerms] {
    if {[string match delaybuf_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [partition_insertion $::env(PARTITION_CLOCK_VIEW)]
set removed 0
while 1 {
  set pin [partition_pin_arrival $::env(PARTITION_MASTER)]
  set target [expr {$pin + $insertion - $::env(PARTITION_CLOCK_MARGIN)}]
  set registers [mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow]
  puts [format "Partition clock: top registers %.3f ns, partition pin %.3f ns + insertion %.3f ns - margin %.3f ns = %.3f ns" \
    $registers $pin $insertion $::env(PARTITION_CLOCK_MARGIN) $target]
  if {$registers <= $target} break
  set head [chain_head $block]
  if {$head eq ""} {
    puts "Partition clock: no delay buffer left in the chain"
    break
  }
  # The head's loads move to the port's net, and the head goes.
  set in_net [[$head findITerm A] getNet]
  set out_net [[$head findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $head} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  [$head findITerm A] disconnect
  [$head findITerm X] disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $out_net
  incr removed
  estimate_parasitics -placement
}
puts [format "Partition clock: %d delay buffers removed, top registers at %.3f ns against %.3f ns" \
  $removed [mean_clock_arrival $::env(EARLY_CLOCK_NAME) slow] $target]
