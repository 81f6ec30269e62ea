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
# MEAN CLOCK ARRIVAL
# The SDC counts its port budgets from the mean clock arrival at the level's
# registers (at_mean_arrival). Sign-off reads each partition as a timing view
# and each SRAM as a macro, so there that mean and its reference register are
# the level's own registers'. Here the partitions are read flat, and their
# 6,664 registers, about 0.3 ns later than the top's at the slow corner,
# would move the reference and give the top's ports other budgets than the
# ones that sign-off judges (run R15: output hold -0.037 ns at the fast
# corner here against +0.055 ns there). While the SDC is read, register
# lists therefore leave out the partitions' registers and the SRAMs.
set excluded_instances {}
foreach instance $partition_instances {
  dict set excluded_instances $instance 1
}
foreach macro [get_cells -quiet -hierarchical *] {
  foreach pattern $::env(TIMING_MACROS) {
    if {[string match $pattern [get_property $macro ref_name]]} {
      dict set excluded_instances [get_full_name $macro] 1
    }
  }
}
proc level_register {object} {
  global excluded_instances
  set name [get_full_name $object]
  set owner [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach candidate [list $name $owner [lindex [split $name /] 0]] {
    if {[dict exists $excluded_instances $candidate]} {
      return 0
    }
  }
  return 1
}
rename ::sta::all_registers ::sta::all_registers_of_all_levels
proc ::sta::all_registers {args} {
  set registers [::sta::all_registers_of_all_levels {*}$args]
  if {!$::level_registers_only} {
    return $registers
  }
  return [lmap object $registers { if {![level_register $object]} continue; set object }]
}
# TIMING_REFERENCE_ALL_LEVELS=1 leaves the lists whole, as a fault that the
# check below must catch (flat-timing-broken).
set level_registers_only [expr {![info exists ::env(TIMING_REFERENCE_ALL_LEVELS)]}]
read_sdc [need_file [string map [list %L $level %M $mode] $::env(TIMING_SDC)]]

# The reference register that the SDC chose for each clock must be the one
# that the level's own registers give, which is measured here again.
set sdc_references [array get ::clock_arrival::chosen]
if {![llength $sdc_references]} {
  error "the SDC chose no reference register for its port budgets"
}
array unset ::clock_arrival::chosen
set level_registers_only 1
foreach {reference pin} $sdc_references {
  regexp {^([^,]*),(.*)$} $reference -> clock register
  set words [at_mean_arrival $clock]
  if {[lsearch $words -reference_pin] < 0} {
    error "clock $clock has no reference register among the level's own registers"
  }
  set own [get_full_name [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]]
  if {$own ne $register} {
    error "the SDC's port budgets of clock $clock count from $register, the level's own registers from $own"
  }
  puts "Port budgets of clock $clock count from $register"
}
set level_registers_only 0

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
