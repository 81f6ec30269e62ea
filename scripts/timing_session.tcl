proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

sta::set_thread_count $::env(TIMING_THREADS)
set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set partition ttd_channel

# LIBRARIES
foreach library $::env(TIMING_LIBERTY_$corner) {
  read_liberty [need_file $library]
}

# NETLISTS
# The top's netlist is read first, so that the partition's netlist replaces
# any empty module of the same name.
if {$level eq $partition} {
  read_verilog [need_file $::env(TIMING_PARTITION_NETLIST)]
} else {
  read_verilog [need_file $::env(TIMING_TOP_NETLIST)]
  read_verilog [need_file $::env(TIMING_PARTITION_NETLIST)]
}
link_design -no_black_boxes $level

set partition_instances {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] eq $partition} {
    lappend partition_instances [get_full_name $instance]
  }
}
if {$level ne $partition} {
  if {![llength $partition_instances]} {
    error "no instance of $partition in $level"
  }
  foreach instance $partition_instances {
    if {![get_property [get_cells $instance] is_hierarchical] || ![llength [get_cells -quiet $instance/*]]} {
      error "$instance is not linked to the netlist of $partition"
    }
  }
}

# PARASITICS
# A % in a file name stands for the corner's name in the files, which
# TIMING_SPEF_CORNER_<corner> gives where it differs from the corner's own.
proc read_parasitics {} {
  global level partition partition_instances corner
  set name $corner
  if {[info exists ::env(TIMING_SPEF_CORNER_$corner)]} {
    set name $::env(TIMING_SPEF_CORNER_$corner)
  }
  set level_spef [string map [list % $name] $::env([expr {$level eq $partition ? "TIMING_PARTITION_SPEF" : "TIMING_TOP_SPEF"}])]
  read_spef [need_file $level_spef]
  foreach instance $partition_instances {
    read_spef -path $instance [need_file [string map [list % $name] $::env(TIMING_PARTITION_SPEF)]]
  }
}
read_parasitics

# CONSTRAINTS
# clk and ring_clk have no common period. Their crossings are bounded by
# set_max_delay, so the warning of every search is dropped.
suppress_msg 1010
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc [need_file [string map [list %L $level %M $mode] $::env(TIMING_SDC)]]

# The port loads of the SDC reach the delay calculation only once the
# parasitics are read again. Every file is read again, because a second read
# of the level's own file leaves the nets of the earlier reads without
# parasitics.
read_parasitics

# A driver without parasitics counts only where it has a load, since the
# SRAMs' unused write-port outputs stay unconnected.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "parasitic annotation report: unparsed line '$line'"
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$loads} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded nets have no parasitics, first [lrange $missing 0 4]"
}
