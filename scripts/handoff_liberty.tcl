source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(HANDOFF_SPEF)

# TIMING MODEL
set_propagated_clock [all_clocks]
# write_timing_model counts a source latency into every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(HANDOFF_LIBERTY)
