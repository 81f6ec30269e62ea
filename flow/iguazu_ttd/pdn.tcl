# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal4 and Metal5 straps serve the band and the strips along the die edges,
# and stop at the partitions, whose outline blocks Metal1 to Metal5 (Metal5
# but for their corridor along the north edge, which the top leaves to
# signals). TopMetal1 straps cross the whole die and are the top's supply
# pins, on which the chip's TopMetal2 grid lands. Nothing is drawn on TopMetal2.
# Metal5 is the band's one horizontal layer over the queue macros, so its
# straps only link the Metal4 straps and the macros' bars to TopMetal1: one
# 2 um pair every 80.64 um takes 7% of its tracks (3 um every 40.32 um took
# 20%). Run R16's top dropped 0.127% of its supply with the denser grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -spacing 6.0 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 6.0 -pitch 80.64 -offset 5.04
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 10.0 -pitch 60.48 -offset 15.12 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# PARTITIONS
# A partition's supply pins are its Metal5 straps, which the TopMetal1 straps
# cross and join from above.
define_pdn_grid -macro -name partitions -cells ttd_channel -orient R0 -grid_over_boundary
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}

# QUEUE MACROS
# Their VDD!, VDDARRAY! and VSS! bars run upright on Metal4 and meet the
# band's Metal5 straps.
define_pdn_grid -macro -name queue -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient R0 -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_connect -grid queue -layers {Metal4 Metal5}
