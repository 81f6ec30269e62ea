# RESET DRIVE
# The synchronized core reset reaches every register of the level and, at the
# top, the rst_n pin of each partition, where the partition's timing view
# gives its recovery budget as one number, taken at the sharp edge of the
# partition's own input driver. The placement repair builds the reset's
# fan-out from the smallest buffers that its slew and capacitance limits
# allow: in run R15 two sg13g2_buf_1 drove 230 and 248 fF with edges of
# 1.5 ns, 2.7 ns of the 4.1 ns from the synchronizer to u_channel0/rst_n, and
# flat timing, which sees the slow edge enter the partition, read a recovery
# miss of 0.094 ns that the view did not show.
#
# Inside a partition the reset enters at its rst_n port and reached the
# registers through a chain of one-drive buffers: 3.4 ns from u_channel0/rst_n
# on run R16's worst recovery path.
#
# Here every buffer of the reset's fan-out tree whose output edge at the slow
# corner is slower than RESET_DRIVE_SLEW (ns) is sized up, one drive strength
# a round, from the root down, until none is or RESET_DRIVE_ROUNDS have run.
# At the top the tree's roots are found from the reset pins of the instances
# of RESET_DRIVE_MASTER (RESET_DRIVE_PIN): back through buffers to the first
# cell that is not one. In a partition the root is the input port
# RESET_DRIVE_PORT.
set block [ord::get_db_block]
set ::reset_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc reset_is_buffer {inst} {
  expr {[[$inst getMaster] getName] in $::reset_buffer_sizes}
}

proc reset_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The roots: the first cells ahead of the reset pins that are not buffers.
set roots {}
set root_nets {}
if {[info exists ::env(RESET_DRIVE_PORT)]} {
  set bterm [$block findBTerm $::env(RESET_DRIVE_PORT)]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 943 "No port $::env(RESET_DRIVE_PORT) with a net for the reset drive"
  }
  lappend root_nets [$bterm getNet]
}
foreach inst [expr {[info exists ::env(RESET_DRIVE_MASTER)] ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] getName] ne $::env(RESET_DRIVE_MASTER)} continue
  set iterm [$inst findITerm $::env(RESET_DRIVE_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] has no net on $::env(RESET_DRIVE_PIN)"
  }
  set driver [reset_driver [$iterm getNet]]
  while {$driver ne "" && [reset_is_buffer $driver]} {
    set driver [reset_driver [[$driver findITerm A] getNet]]
  }
  if {$driver eq ""} {
    utl::error FLW 941 "No cell drives $::env(RESET_DRIVE_PIN) of [$inst getName]"
  }
  dict set roots [$driver getName] $driver
}
if {![dict size $roots] && ![llength $root_nets]} {
  utl::error FLW 942 "No reset root found: set RESET_DRIVE_MASTER and RESET_DRIVE_PIN, or RESET_DRIVE_PORT"
}

# The tree: every buffer reached from a root's outputs through buffers, in
# breadth-first order.
set tree {}
set front [dict values $roots]
foreach net $root_nets {
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[$load isInputSignal] && [reset_is_buffer $load_inst] && ![dict exists $tree [$load_inst getName]]} {
      dict set tree [$load_inst getName] $load_inst
      lappend front $load_inst
    }
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || ![reset_is_buffer $load_inst]} continue
        if {[dict exists $tree [$load_inst getName]]} continue
        dict set tree [$load_inst getName] $load_inst
        lappend next $load_inst
      }
    }
  }
  set front $next
}
set root_names [concat [dict keys $roots] [lmap net $root_nets {$net getName}]]
puts "Reset drive: [llength $root_names] roots ([join $root_names {, }]), [dict size $tree] buffers in the tree"
if {![dict size $tree]} {
  utl::error FLW 944 "The reset drive found no buffer in the reset's fan-out"
}

proc reset_slowest {names} {
  set worst 0.0
  foreach name $names {
    set slew [get_property [get_pins $name/X] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# At placement the edges come from the placement estimate; in the ECO rounds
# (::reset_drive_extracted set) from sign-off's extraction that the round has
# read, which a resized buffer leaves in place.
proc reset_drive_parasitics {} {
  if {![info exists ::reset_drive_extracted] || !$::reset_drive_extracted} {
    estimate_parasitics -placement
  }
}
reset_drive_parasitics
puts [format "Reset drive: slowest edge in the tree %.3f ns before sizing" [reset_slowest [dict keys $tree]]]
for {set round 1} {$round <= $::env(RESET_DRIVE_ROUNDS)} {incr round} {
  set resized 0
  foreach name [dict keys $tree] {
    set inst [dict get $tree $name]
    set slew [get_property [get_pins $name/X] slew_max]
    if {$slew <= $::env(RESET_DRIVE_SLEW)} continue
    set size [lsearch $::reset_buffer_sizes [[$inst getMaster] getName]]
    if {$size == [llength $::reset_buffer_sizes] - 1} continue
    replace_cell [get_cells $name] [lindex $::reset_buffer_sizes [expr {$size + 1}]]
    incr resized
  }
  reset_drive_parasitics
  puts [format "Reset drive: round %d sized up %d buffers, slowest edge %.3f ns" $round $resized \
    [reset_slowest [dict keys $tree]]]
  if {!$resized} break
}
set sizes {}
foreach name [dict keys $tree] {
  dict incr sizes [[[dict get $tree $name] getMaster] getName]
}
puts "Reset drive: tree buffers by size: $sizes"
