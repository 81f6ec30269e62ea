# METAL FILL AGAIN
# Removes the metal fill of 6_1_fill.odb and draws it again around the wires
# that are there now. The partition's ECO round of run R07 rebuilt wires
# with the flow's first fill in place, which the router does not see, and
# 65 of them shorted to it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
density_fill -rules $::env(FILL_CONFIG)
source $::env(FLOW_COMMON)/corridor_fill.tcl
puts "Refill: removed $fills metal fill shapes, drew [llength [$block getFills]]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Refill complete"
