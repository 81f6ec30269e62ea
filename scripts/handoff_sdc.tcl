source $::env(SCRIPTS_DIR)/util.tcl
# The flow's session turns a constraint that matches nothing into an error
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list % $corner] $::env(HANDOFF_SPEF)]
}

# CONSTRAINTS
# The port budgets count from the register whose clock arrives nearest the
# mean at every corner loaded, which the SDC looks for only once the tree is
# marked as built. write_sdc then names that register's clock pin.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
