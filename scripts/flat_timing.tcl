source [file dirname [info script]]/timing_session.tcl

set report_file $::env(TIMING_REPORT)
set path_count $::env(TIMING_PATHS)

# PARTITION BOUNDARY
# Every port of a partition instance but its clock. A path through one of
# them crosses the boundary, in either direction.
set boundary {}
foreach instance $partition_instances {
  foreach pin [get_pins $instance/*] {
    if {[get_full_name $pin] ne "$instance/clk"} {
      lappend boundary $pin
    }
  }
}

# SLACK
# Setup includes recovery and gating setup, hold includes removal and gating
# hold. find_timing_paths gives the worst path of each path group, so the
# crossing figure is the least of them.
proc worst_of {path_ends} {
  set worst ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set summary {}
set failed 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {$worst >= $sta::float_inf} {
    error "no $check check is constrained"
  }
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set crossing [worst_of [find_timing_paths -path_delay $side -through $boundary \
    -group_path_count 1 -endpoint_path_count 1]]
  if {$crossing eq ""} {
    error "no $check path crosses a partition boundary"
  }
  if {$worst < 0.0 || $crossing < 0.0} {
    set failed 1
  }
  lappend summary [format "%-6s %-5s %-5s %-5s WNS %8.3f ns  TNS %10.3f ns  violations %6d  crossing WNS %8.3f ns" \
    FLAT $mode $corner $check $worst $total $violations $crossing]
}

# REPORT
sta::redirect_file_begin $report_file
puts "Flat timing of $level, mode $mode, corner $corner"
puts "Top netlist: $::env(TIMING_TOP_NETLIST)"
puts "Partition netlist: $::env(TIMING_PARTITION_NETLIST)"
set spef_corner [expr {[info exists ::env(TIMING_SPEF_CORNER_$corner)] ? $::env(TIMING_SPEF_CORNER_$corner) : $corner}]
puts "Parasitics: [string map [list % $spef_corner] $::env(TIMING_TOP_SPEF)], [string map [list % $spef_corner] $::env(TIMING_PARTITION_SPEF)] at $partition_instances"
puts ""
puts [join $summary \n]
foreach {check side} {setup max hold min} {
  puts "\nWORST $check ENDPOINTS"
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end -digits 3
  puts "\nWORST $check ENDPOINTS ACROSS A PARTITION BOUNDARY"
  report_checks -path_delay $side -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format end -digits 3
  puts "\nWORST $check PATH OF EACH GROUP"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts "\nWORST $check PATH OF EACH GROUP ACROSS A PARTITION BOUNDARY"
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end

puts [join $summary \n]
if {$failed} {
  puts "FAIL flat timing of $mode at $corner has negative slack, see $report_file"
  exit 1
}
puts "PASS flat timing of $mode at $corner"
