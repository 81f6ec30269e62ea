read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set out [open $::env(PIN_ORDER) w]
puts $out [format "%-24s %-6s %-10s %10s %10s" port side layer x_um y_um]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {$y == [$die yMin] || [$box yMin] == [$die yMin] ? "south" :
        ([$box yMax] == [$die yMax] ? "north" : ([$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "inside")))}]
      lappend rows [list [$bterm getName] $side [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row name side layer x y
  puts $out [format "%-24s %-6s %-10s %10.3f %10.3f" $name $side $layer $x $y]
}
close $out
