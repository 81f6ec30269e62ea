foreach library $::env(TIMING_LIBERTY_slow) {
  read_liberty $library
}
read_verilog $::env(TIMING_PARTITION_NETLIST)
link_design -no_black_boxes ttd_channel

set port $::env(TIMING_BROKEN_PORT)
set length $::env(TIMING_BROKEN_LENGTH)
set out $::env(TIMING_BROKEN_DIR)

# FIRST REGISTER AFTER THE PORT
set registers [dict create]
foreach instance [all_registers -cells] {
  dict set registers $instance 1
}
set target ""
foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
  if {![$pin is_top_level_port] && [dict exists $registers [$pin instance]]} {
    set target $pin
    break
  }
}
if {$target eq ""} {
  error "no register follows port $port"
}
set register [get_full_name [$target instance]]
set register_pin [get_property $target lib_pin_name]
set net [get_nets -of_objects $target]
puts "Delay chain of $length cells inserted before $register/$register_pin on net [get_full_name $net]"

# DELAY CHAIN
disconnect_pin $net $target
set previous $net
for {set index 0} {$index < $length} {incr index} {
  make_instance slow_path$index [get_lib_cells */sg13g2_dlygate4sd3_1]
  make_net slow_path_net$index
  connect_pin $previous slow_path$index/A
  connect_pin slow_path_net$index slow_path$index/X
  set previous slow_path_net$index
}
connect_pin $previous $target
write_verilog $out/ttd_channel.v

# PARASITICS
# The register's node on the old net becomes the chain's first input, and
# each new net gets a lumped capacitance behind a small resistance.
proc unescape {name} {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

set spef_corner [expr {[info exists ::env(TIMING_SPEF_CORNER_slow)] ? $::env(TIMING_SPEF_CORNER_slow) : "slow"}]
set source [open [string map [list % $spef_corner] $::env(TIMING_PARTITION_SPEF)]]
set sink [open $out/ttd_channel_slow.spef w]
set names [dict create]
set replaced ""
while {[gets $source line] >= 0} {
  if {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
    dict set names $index [unescape $name]
  } elseif {[regexp {^\*D_NET } $line]} {
    set replaced ""
  } elseif {[regexp {^\*I (\S+):(\S+) I} $line -> instance pin]} {
    set resolved [expr {[dict exists $names $instance] ? [dict get $names $instance] : [unescape $instance]}]
    if {$resolved eq $register && $pin eq $register_pin} {
      set replaced $instance:$pin
      set register_token $instance
    }
  }
  if {$replaced ne ""} {
    set line [string map [list $replaced slow_path0:A] $line]
    regsub {^(\*I slow_path0:A I).*} $line {\1} line
  }
  puts $sink $line
}
close $source
if {![info exists register_token]} {
  error "$register/$register_pin is on no net of the partition's parasitics"
}
for {set index 0} {$index < $length} {incr index} {
  set load [expr {$index + 1 < $length ? "slow_path[expr {$index + 1}]:A" : "$register_token:$register_pin"}]
  puts $sink "\n*D_NET slow_path_net$index 0.001\n*CONN\n*I slow_path$index:X O\n*I $load I"
  puts $sink "*CAP\n1 $load 0.001\n*RES\n1 slow_path$index:X $load 0.001\n*END"
}
close $sink
