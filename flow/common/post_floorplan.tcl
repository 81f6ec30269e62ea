check_constraints floorplan

# CLOCK GATES
# The platform lists sg13g2_slgcp_1 as don't-use, which only keeps the tools
# from adding one. The gates that the RTL instantiates stay, and are counted
# again on the placed database.
puts "Clock gates instantiated by the RTL: [llength [get_cells -quiet -hierarchical -filter {ref_name == sg13g2_slgcp_1}]]"

# SCAN FLOPS
# On this kit scan_replace crashes once the power grid exists, so every flop
# becomes a scan flop here, before the grid.
set_dft_config -max_length $::env(SCAN_MAX_LENGTH) -clock_mixing no_mix
scan_replace
