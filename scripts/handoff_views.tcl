read_db $::env(DATABASE)

# NETLISTS
# The timing netlist leaves out only the cells without a signal pin (fill)
# and keeps the antenna diodes, whose pins the extraction holds. The flow's
# 6_final.v drops the diodes too, and on run R11's top it left 185 nets of
# the SPEF partly unannotated. The netlist for LVS holds every instance with
# its supply pins.
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
}

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
