# PARTITION PARASITICS BY INSTANCE
# timing_session.tcl reads one partition file at every instance. Each
# instance lies under other top wiring, so a read at an instance that
# CORRIDOR_INSTANCE_SPEF names takes that instance's own file instead.
set instance_spef {}
if {[info exists ::env(CORRIDOR_INSTANCE_SPEF)]} {
  set instance_spef $::env(CORRIDOR_INSTANCE_SPEF)
}
rename read_spef read_spef_as_named
proc read_spef {args} {
  set at [lsearch -exact $args -path]
  if {$at >= 0 && [dict exists $::instance_spef [lindex $args $at+1]]} {
    set name $::corner
    if {[info exists ::env(TIMING_SPEF_CORNER_$::corner)]} {
      set name $::env(TIMING_SPEF_CORNER_$::corner)
    }
    set file [string map [list % $name] [dict get $::instance_spef [lindex $args $at+1]]]
    lset args end [need_file $file]
    puts "Parasitics of [lindex $args $at+1]: $file"
  }
  read_spef_as_named {*}$args
}

source [file dirname [info script]]/timing_session.tcl

# CHECK OF THE CORNER
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [worst_slack -$side]
if {$worst >= $sta::float_inf} {
  error "no $check check is constrained"
}
puts [format "LEVEL %s %s %s WNS %.3f TNS %.3f violations %d" $level $corner $check $worst \
  [total_negative_slack -$side] [sta::endpoint_violation_count $side]]

# NET CLASSES
# The worst slack of a class is the least slack at any pin of its nets, and
# so of any path through them.
set classes {}
set stream [open [need_file $::env(CORRIDOR_NETS)]]
while {[gets $stream line] >= 0} {
  set fields [split $line " "]
  dict lappend classes [lindex $fields 0] [lindex $fields 1]
}
close $stream
dict for {class names} $classes {
  if {$class eq "clock"} {
    puts [format "CLASS %s %s %s nets %d slack clock" $class $corner $check [llength $names]]
    continue
  }
  set pins {}
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      error "net $name of class $class is not in the netlist"
    }
    lappend pins {*}[get_pins -quiet -of_objects $net]
    lappend pins {*}[get_ports -quiet -of_objects $net]
  }
  set least ""
  set through ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($least eq "" || $slack < $least)} {
      set least $slack
      set through [get_full_name $pin]
    }
  }
  if {$least eq ""} {
    puts [format "CLASS %s %s %s nets %d slack none" $class $corner $check [llength $names]]
  } else {
    puts [format "CLASS %s %s %s nets %d slack %.3f through %s" $class $corner $check [llength $names] $least $through]
  }
}

# REPORT
sta::redirect_file_begin $::env(TIMING_REPORT)
report_checks -path_delay $side -group_path_count $::env(TIMING_PATHS) -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
sta::redirect_file_end
