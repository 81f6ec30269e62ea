# SUPPLY CONNECTIONS
# Every supply pin, the macros' included, must sit on a supply net, and each
# supply net must pass the grid's connectivity check.
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  puts "Unconnected supply pins: [lrange $loose 0 19]"
  utl::error FLW 902 "[llength $loose] supply pins are on no net."
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -floorplanning -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
  }
}
