# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal4 straps run over the logic bands and the side strips and stop at the
# bank halos. Metal5 straps cross the whole partition, over the banks too, and
# are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -spacing 6.0 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core -layer Metal5 -width 3.0 -spacing 7.0 -pitch 40.32 -offset 10.08 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# RING BANKS
# The banks' VDD!, VDDARRAY! and VSS! bars run upright on Metal4, so the core
# grid's Metal5 straps cross each bank about five times and join them there.
define_pdn_grid -macro -name banks -cells RM_IHPSG13_2P_512x32_c2_bm_bist -orient {R0 MX} -halo $::env(MACRO_PLACE_HALO) -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}
