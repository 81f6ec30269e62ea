# SDC CLOCK-PATH SLEW LIMITS
# OpenSTA keeps set_max_transition -clock_path but leaves it out of its slew
# checks, so the limits are recorded here while the SDC is read.
set clock_path_limit [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -regexp $args {^-}] value objects
    foreach object $objects {
      set name [get_name $object]
      if {[sta::find_clock $name] eq "NULL"} {
        error "set_max_transition -clock_path names $name, which is no clock"
      }
      if {![dict exists $::clock_path_limit $name] || $value < [dict get $::clock_path_limit $name]} {
        dict set ::clock_path_limit $name $value
      }
    }
  }
  sdc_set_max_transition {*}$args
}

source [file dirname [info script]]/timing_session.tcl

set report_file $::env(TIMING_REPORT)
set macro_pattern $::env(TIMING_MACROS)
set boundary_exclude $::env(TIMING_BOUNDARY_EXCLUDE)

# REGISTER SINKS
# A register sink is a clock pin of a flip-flop, latch or SRAM. Clock gates
# pass the clock on and count as tree cells.
set register_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend register_pin [get_full_name [$pin instance]] $pin
}

proc is_macro {pin} {
  return [string match $::macro_pattern [get_property [$pin instance] ref_name]]
}

# CLOCK NETWORK
# Every pin that the clock reaches from its source, through buffers,
# inverters, gates and muxes, up to and including the register clock pins.
proc clock_network {clock} {
  set found [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    dict set found $source 1
    lappend queue $source
  }
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set to [[$edges next] to_pin]
          if {![dict exists $found $to] && [sta::is_clock $to]} {
            dict set found $to 1
            lappend next $to
          }
        }
        $edges finish
      }
    }
    set queue $next
  }
  return [dict keys $found]
}

# SLEW
# OpenSTA's limit for each pin, the tighter of Liberty's max_transition and
# the SDC's set_max_transition on the design, read from its slew check of
# each clock net.
proc net_slews {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 1000000 -digits 3
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> name limit slew slack]} {
      error "slew check of [get_full_name $net]: unparsed line '$line'"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "slew check of [get_full_name $net]: no pin $name"
    }
    lappend rows $pin $slew $limit
  }
  return $rows
}

# LATENCY
# The late arrival of the pin's active edge, less the time of the source
# clock's edge and the arrival at the clock port, in ns.
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

proc arrival {pin clock edge} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne [get_name $clock]} continue
    set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e9}]
}

proc sink_latency {pin clock} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    error "[get_full_name $pin] has no clock-to-output arc"
  }
  set time [arrival $pin $clock $edge]
  if {$time eq ""} {
    return ""
  }
  return [expr {$time - $::port_arrival}]
}

proc statistics {values} {
  if {![llength $values]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

proc mean_of {values} {
  return [lindex [statistics $values] 2]
}

proc add_row {clock_name label values {reference ""}} {
  set figures [statistics [lsearch -all -inline -not -exact $values ""]]
  if {![llength $figures]} return
  set offset ""
  if {$reference ne ""} {
    set offset [format %.3f [expr {[lindex $figures 2] - $reference}]]
  }
  lappend ::latency_rows [list $clock_name $label {*}$figures $offset]
}

# BOUNDARY REGISTERS
# The registers that a port reaches without another register between,
# inside the partition (inner) and outside it (outer), for every port but
# those that TIMING_BOUNDARY_EXCLUDE names.
proc boundary_registers {ports inner_prefix} {
  set inner {}
  set outer {}
  foreach port $ports {
    regsub {\[\d+\]$} [lindex [split [get_full_name $port] /] end] {} base
    if {$base in $::boundary_exclude} continue
    set direction [get_property $port direction]
    set forward [get_fanout -from $port -endpoints_only -flat]
    set backward [get_fanin -to $port -startpoints_only -flat]
    foreach {pins side} [list $forward [expr {$direction eq "input" ? "inner" : "outer"}] \
                              $backward [expr {$direction eq "input" ? "outer" : "inner"}]] {
      foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        if {![dict exists $::register_pin $instance]} continue
        set clock_pins [dict get $::register_pin $instance]
        if {[is_macro [lindex $clock_pins 0]]} continue
        set inside [expr {$inner_prefix eq "" || [string first $inner_prefix $instance] == 0}]
        if {$side eq "inner" && $inside} {
          lappend inner {*}$clock_pins
        } elseif {$side eq "outer" && !$inside} {
          lappend outer {*}$clock_pins
        }
      }
    }
  }
  return [list [lsort -unique $inner] [lsort -unique $outer]]
}

# MEASUREMENT
# The path iterators below read arrivals that only a full search leaves.
worst_slack -max
worst_slack -min
set slew_rows {}
set latency_rows {}
set over {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock $clock_name has [llength $sources] sources"
  }
  set source [lindex $sources 0]
  set ::port_arrival [arrival $source $clock rise]
  if {$::port_arrival eq ""} {
    error "clock $clock_name has no arrival at its source"
  }

  # Slew at every pin of the tree
  set network [clock_network $clock]
  # A net of the flat tree is checked in pieces, one for each level of the
  # hierarchy that it passes, so every pin brings its own piece.
  set nets [dict create]
  foreach pin $network {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  set checked [dict create]
  dict for {net unused} $nets {
    foreach {pin slew limit} [net_slews $net] {
      dict set checked $pin [list $slew $limit]
    }
  }
  # The clock port is no cell pin, and Liberty gives it no limit. The outputs
  # of the tree builder's dummy loads drive no net.
  set cell_pins [lmap pin $network { expr {[$pin is_top_level_port] || [$pin net] eq "NULL" ? [continue] : $pin} }]
  set highest {0.0 0.0 ""}
  set tightest {}
  foreach pin $cell_pins {
    if {![dict exists $checked $pin]} {
      error "clock $clock_name: [get_full_name $pin] has no slew limit"
    }
    lassign [dict get $checked $pin] slew limit
    if {[dict exists $clock_path_limit $clock_name]} {
      set limit [expr {min($limit, [dict get $clock_path_limit $clock_name])}]
    }
    if {$slew > $limit} {
      lappend over [list $clock_name [get_full_name $pin] $slew $limit [expr {$slew - $limit}]]
    }
    if {$slew > [lindex $highest 0]} {
      set highest [list $slew $limit [get_full_name $pin]]
    }
    if {![llength $tightest] || $limit - $slew < [lindex $tightest 1] - [lindex $tightest 0]} {
      set tightest [list $slew $limit [get_full_name $pin]]
    }
  }
  set clock_over [llength [lsearch -all -index 0 $over $clock_name]]
  lappend slew_rows [list $clock_name [llength $cell_pins] $highest $tightest $clock_over]

  # Latency at the sinks, grouped by level
  set in_tree [dict create]
  foreach pin $network {
    dict set in_tree $pin 1
  }
  set groups [dict create]
  dict for {instance pins} $register_pin {
    set scope $level
    foreach partition_instance $partition_instances {
      if {[string first $partition_instance/ $instance] == 0} {
        set scope $partition_instance
      }
    }
    foreach pin $pins {
      if {![dict exists $in_tree $pin]} continue
      set latency [sink_latency $pin $clock]
      if {$latency eq ""} continue
      set kind [expr {[is_macro $pin] ? "SRAM clock pins" : "registers"}]
      dict lappend groups [list $scope $kind] $latency
    }
  }
  if {![dict size $groups]} {
    error "clock $clock_name reaches no register"
  }

  foreach scope [concat $level $partition_instances] {
    if {![dict exists $groups [list $scope registers]]} continue
    set registers [dict get $groups [list $scope registers]]
    set prefix [expr {$scope eq $level ? "" : "$scope "}]
    if {$scope ne $level} {
      set entry {}
      # A Verilog port is also the name of the net behind it
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $scope/$clock_name]] {
        if {[$pin is_leaf] && [get_property $pin direction] eq "input"} {
          set time [arrival $pin $clock rise]
          if {$time ne ""} {
            lappend entry [expr {$time - $::port_arrival}]
          }
        }
      }
      if {![llength $entry]} {
        error "no arrival of $clock_name at the clock pins inside $scope"
      }
      add_row $clock_name "${prefix}clock entry" $entry
    }
    add_row $clock_name "${prefix}registers" $registers
    if {[dict exists $groups [list $scope "SRAM clock pins"]]} {
      add_row $clock_name "${prefix}SRAM clock pins" [dict get $groups [list $scope "SRAM clock pins"]] [mean_of $registers]
    }

    # Boundary registers, at the partition's ports or at the instance's pins
    if {$level eq $partition} {
      lassign [boundary_registers [concat [all_inputs] [all_outputs]] ""] inner outer
      add_row $clock_name "boundary registers" [lmap pin $inner { sink_latency $pin $clock }]
    } elseif {$scope ne $level} {
      lassign [boundary_registers [get_pins $scope/*] $scope/] inner outer
      set outer_latencies [lmap pin $outer { sink_latency $pin $clock }]
      add_row $clock_name "top registers at $scope ports" $outer_latencies
      add_row $clock_name "${prefix}boundary registers" [lmap pin $inner { sink_latency $pin $clock }] [mean_of $outer_latencies]
    }
  }
}

# REPORT
set lines {}
lappend lines "Clock tree of $level, mode $mode, corner $corner"
lappend lines ""
lappend lines [format "%-9s %7s %9s %9s %9s %5s" clock pins "slew ns" "limit ns" "margin ns" over]
foreach row $slew_rows {
  lassign $row clock_name count highest tightest clock_over
  lassign $highest slew limit pin
  lappend lines [format "%-9s %7d %9.3f %9.3f %9.3f %5d  highest at %s" $clock_name $count $slew $limit [expr {$limit - $slew}] $clock_over $pin]
  lassign $tightest slew limit pin
  lappend lines [format "%-9s %7s %9.3f %9.3f %9.3f %5s  least margin at %s" "" "" $slew $limit [expr {$limit - $slew}] "" $pin]
}
lappend lines ""
lappend lines [format "%-9s %-38s %6s %8s %8s %8s %8s %9s" clock sinks count "min ns" "mean ns" "max ns" "skew ns" "offset ns"]
foreach row $latency_rows {
  lassign $row clock_name label count low mean high skew offset
  lappend lines [format "%-9s %-38s %6d %8.3f %8.3f %8.3f %8.3f %9s" $clock_name $label $count $low $mean $high $skew $offset]
}
lappend lines ""
lappend lines "Latency is the late arrival of each sink's active edge, with the derates of the SDC, from the clock port."
lappend lines "Offset of SRAM clock pins is from the mean of the registers of the same level."
if {$level ne $partition} {
  lappend lines "Offset of a partition's boundary registers is from the mean of the top registers at its ports."
}
foreach entry [lrange [lsort -real -decreasing -index 4 $over] 0 19] {
  lassign $entry clock_name pin slew limit
  lappend lines [format "OVER %-9s %9.3f > %.3f ns  %s" $clock_name $slew $limit $pin]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $over]} {
  puts "FAIL [llength $over] clock pins of $level in $mode at $corner are over their slew limit"
  exit 1
}
puts "PASS every clock pin of $level in $mode at $corner is within its slew limit"
