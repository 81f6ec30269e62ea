# Spreads ports evenly over a stretch of one die edge, in the order given, on
# Metal2 tracks along the south and north edges and Metal3 tracks along the
# west and east edges.
proc place_pin_row {edge names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {south north}} {
    set layer Metal2
    set pitch 0.48
    set size {0.28 0.84}
  } else {
    set layer Metal3
    set pitch 0.42
    set size {0.84 0.28}
  }
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge between $from and $to um"
  }
  set first [expr {int(ceil($from / $pitch))}]
  set tracks [expr {int(floor($to / $pitch)) - $first}]
  set step [expr {$tracks / $count}]
  if {$step < 2} {
    error "$count ports do not fit between $from and $to um on the $edge edge"
  }
  set track [expr {$first + ($tracks - $step * ($count - 1)) / 2}]
  foreach name $names {
    set along [expr {$track * $pitch}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.42}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - 0.42}]] }
      west { set location [list [expr {[$die xMin] / double($dbu) + 0.42}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu) - 0.42}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr track $step
  }
}

# Port names matching a pattern, with bus bits in ascending order.
proc ports_matching {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $glob [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Every port must have been placed on purpose.
proc check_all_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "ports without a place on an edge: [lrange $loose 0 19]"
  }
}
