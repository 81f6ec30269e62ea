# UNMATCHED NAMES
# OpenSTA only warns when a name in a constraint file matches nothing. While a
# constraint file is read, those warnings stop the run instead.
if {[info commands ::constraint_checks::read_sdc] eq ""} {
  namespace eval ::constraint_checks {
    variable reading 0
    variable unmatched {349 351 353 354 359 361 363 366 471 472 473}
  }
  rename ::sta::sta_warn ::constraint_checks::sta_warn
  proc ::sta::sta_warn {id message} {
    if {$::constraint_checks::reading && $id in $::constraint_checks::unmatched} {
      utl::error STA $id "$message A constraint that matches nothing is an error in this flow."
    }
    ::constraint_checks::sta_warn $id $message
  }
  rename ::read_sdc ::constraint_checks::read_sdc
  proc ::read_sdc {args} {
    set ::constraint_checks::reading 1
    try {
      uplevel 1 [list ::constraint_checks::read_sdc {*}$args]
    } finally {
      set ::constraint_checks::reading 0
    }
  }
}

# CONSTRAINED ENDPOINTS
# check_setup only reports, so anything it finds stops the run here.
proc check_constraints {stage} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set findings [string trim [sta::redirect_string_end]]
  if {$findings ne ""} {
    puts $findings
    utl::error FLW 901 "check_setup found unconstrained or unclocked logic after $stage."
  }
  puts "check_setup is clean after $stage."
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells on a side path, each
# driving only the next, and then fail on that path. The chained cells are
# removed after each repair. remove_buffers strips every buffer when it gets
# no name, so it is called only with a list.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [lindex [split [$inst getName] /] end]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 1 && ![llength [[$iterm getNet] getBTerms]]
          && [string match rebuffer* [lindex [split [[[lindex $loads 0] getInst] getName] /] end]]} {
        lappend chained [$inst getName] [[[lindex $loads 0] getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "Removing [llength $chained] chained rebuffer cells"
  if {[llength $chained]} {
    remove_buffers {*}[get_cells $chained]
  }
}
