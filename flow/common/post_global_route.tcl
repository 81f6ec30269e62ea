# LAST ELECTRICAL REPAIR
# The flow repairs slew and capacitance before its timing repair, power
# recovery and antenna repair, and those left long nets over both limits
# (run R18: 13 pins at the top, up to 5.7 ns of slew behind a buffer that the
# timing repair had moved), which only the ECO round then repaired. The
# repair runs once more on the final global routes, and hold is repaired
# again on the nets it buffered. Both match footprints, so that no delay cell
# becomes a buffer: the flow's helpers pass the platform's setting in the
# stages before global routing only, and run R19's repair here ran without it.
# It uses no buffer weaker than sg13g2_buf_4 and no delay cell, as the
# ECO's repair: its one-drive buffers split the partition's reset net in
# runs R23 and R24, one of them (fanout8071) driving 145 fF of routed wire
# at 0.92 ns of slew, and the partition's reset path grew from 1.63 ns
# (run R20) to 5.16 ns, with no setup repair after this one to take them out
# again. With the weak buffers alone barred, the same split took a
# sg13g2_dlygate4sd1_1 (run R25's first, stopped build).
estimate_parasitics -global_routing
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -verbose -match_cell_footprint
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide
