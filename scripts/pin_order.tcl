read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# PINS BY EDGE
# Supply nets are left out, since their pins are straps over the whole block
# and stand in the LEF abstract.
set edges {north {} east {} south {} west {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
      } else {
        error "pin [$bterm getName] at [$box xMin] [$box yMin] does not touch an edge of the die"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      dict lappend edges $edge [list [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}

# ORDER ALONG EACH EDGE
# North and south pins count from the west end, east and west pins from the
# south end.
set out [open $::env(PIN_ORDER) w]
puts $out [format "%-24s %-6s %5s %-10s %10s %10s" pin edge order layer x_um y_um]
set total 0
set counts {}
dict for {edge pins} $edges {
  set axis [expr {$edge in {north south} ? 2 : 3}]
  set order 0
  foreach pin [lsort -real -index $axis [lsort -dictionary -index 0 $pins]] {
    lassign $pin name layer x y
    puts $out [format "%-24s %-6s %5d %-10s %10.3f %10.3f" $name $edge [incr order] $layer $x $y]
  }
  lappend counts "$edge $order"
  incr total $order
}
close $out
if {$total == 0} {
  error "[$block getName] has no signal pins"
}
puts "[$block getName]: $total pins ([join $counts {, }]) in $::env(PIN_ORDER)"
