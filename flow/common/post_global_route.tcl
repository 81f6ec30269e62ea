# LAST ELECTRICAL REPAIR
# The flow repairs slew and capacitance before its timing repair, power
# recovery and antenna repair, and those left long nets over both limits
# (run R18: 13 pins at the top, up to 5.7 ns of slew behind a buffer that the
# timing repair had moved, and 8 SRAM inputs of the partition), which only
# the ECO round then repaired. A second repair reads the final global routes,
# and the nets it changed are routed again.
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
