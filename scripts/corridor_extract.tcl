proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
  return $path
}

# SIGN-OFF SETTINGS
# The rules and cut resistances are taken from the script that sign-off left
# in its parasitics folder, so that only the context differs from its run.
namespace eval ::so {}
set signoff_scripts [glob -nocomplain -directory $::env(CORRIDOR_SIGNOFF_PARASITICS) *.tcl]
foreach script $signoff_scripts {
  set stream [open $script]
  foreach line [split [read $stream] \n] {
    if {[regexp {^set ::so::(rules|cuts) } $line]} {
      eval $line
    }
  }
  close $stream
}
if {![info exists ::so::rules] || ![info exists ::so::cuts]} {
  error "no extraction rules or cut resistances in the scripts of $::env(CORRIDOR_SIGNOFF_PARASITICS)"
}
puts "Rules $::so::rules, cut resistances $::so::cuts"
need_file $::so::rules

read_db [need_file $::env(CORRIDOR_DATABASE)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {layer ohms} $::so::cuts {
  [$tech findLayer $layer] setResistance $ohms
}

# CONTEXT
# The other level's shapes become special wiring of the ground net in this
# copy of the database, which is never written back.
if {$::env(CORRIDOR_CONTEXT) ne ""} {
  set ground [$block findNet $::env(CORRIDOR_GROUND)]
  if {$ground eq "NULL" || [$ground getSigType] ne "GROUND"} {
    error "no ground net $::env(CORRIDOR_GROUND) in [$block getName]"
  }
  set context [odb::dbSWire_create $ground ROUTED]
  set shapes 0
  set stream [open [need_file $::env(CORRIDOR_CONTEXT)]]
  while {[gets $stream line] >= 0} {
    lassign $line name x_low y_low x_high y_high
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "unknown layer $name in $::env(CORRIDOR_CONTEXT)"
    }
    odb::dbSBox_create $context $layer $x_low $y_low $x_high $y_high STRIPE
    incr shapes
  }
  close $stream
  puts "Context: $shapes shapes on $::env(CORRIDOR_GROUND) from $::env(CORRIDOR_CONTEXT)"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::so::rules
write_spef $::env(CORRIDOR_SPEF)
