# The partition's budgets follow from the top's. Every port but clk and rst_n
# meets a register inside the partition.
#
# South ports come straight from the top's south pins, through the port buffer
# and about 20 um of wire (0.5 ns at the slow corner). The top gives 3.5 ns
# outside the chip, so ch_in_* get 3.5 + 0.5 = 4.0 ns. The scan ports get the
# top's 50% of the period plus the same 0.5 ns. scan_en crosses the die from
# the top's west pin along the south edge, about 3 mm of buffered wire (2.0 ns),
# which leaves 4.35 + 2.0 = 6.35 ns outside.
#
# North ports meet registers in the top's band just above the partition, one
# clock-to-output and at most 300 um of wire (1.0 ns at the slow corner). They
# get half the period on each side, which leaves both sides over 3 ns to spare.
#
# rst_n leaves the top's core reset synchronizer at the west end of the band
# and runs up to 2.4 mm to partition 3 (0.4 ns clock-to-output and 2.1 ns of
# buffered wire), which was planned as 2.5 ns after the clock. In run R24 it
# reached u_channel1 about 3.2 ns after the partition's reference register
# took the clock, and flat timing read -0.396 ns of recovery there. The top
# cannot see that shortfall: the partition's timing view gives the top its
# requirement at rst_n without this file's derates, 0.34 ns easier than the
# partition's own timing. The partition therefore takes rst_n 3.5 ns after
# the clock, the measured arrival with 0.3 ns to spare.

if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# CLOCKS
if {$::sdc_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 8.695
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
if {$::sdc_mode eq "func"} {
  # Functional mode: scan_en is held low outside scan shift
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::sdc_mode eq "shift"} {
  # Shift mode: the tester holds scan_en high for the whole shift
  set_case_analysis 1 [get_ports scan_en]
}

# BOUNDARY
# The clock port has no driving cell, because write_timing_model would count
# that buffer into every arc of the partition's timing views.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {$::sdc_mode ne "flow"} {
  # The sign-off modes drive the clock port as well; only the flow's timing
  # views leave that buffer out.
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget {direction reference delay ports} {
  set_${direction}_delay {*}$reference -max $delay $ports
  set_${direction}_delay {*}$reference -min 0.0 $ports
}

if {$::sdc_mode eq "shift"} {
  set channel_budget 25.0
  set scan_budget 25.0
  set scan_enable_budget 25.0
  set north_budget 25.0
  set reset_budget 25.0
} else {
  set channel_budget 4.0
  set scan_budget 4.85
  set scan_enable_budget 6.35
  set north_budget [expr {0.5 * $core_period}]
  set reset_budget 3.5
}

# CHANNEL INPUT
budget input $core $channel_budget [get_ports {ch_in_data[*] ch_in_valid}]
budget output $core $channel_budget [get_ports ch_in_ready]

# SCAN
budget input $core $scan_budget [get_ports {scan_in[*]}]
budget output $core $scan_budget [get_ports {scan_out[*]}]
budget input $core $scan_enable_budget [get_ports scan_en]
if {$::sdc_mode eq "flow"} {
  # The flow leaves scan_en free so that the shift paths get hold repair, but
  # scan_en itself is held in the functional mode and changes at the 50 ns
  # shift period in test, where the shift mode times it, so its setup at the
  # core period is cut.
  set_false_path -setup -from [get_ports scan_en]
}

# RESET
budget input $core $reset_budget [get_ports rst_n]

# SEGMENT FEED, TIME BASE AND CONFIGURATION
budget input $core $north_budget [get_ports {seg_data[*] seg_valid tbase_start cfg_*}]
budget output $core $north_budget [get_ports seg_ready]

# SAMPLES AND STATUS
budget output $core $north_budget [get_ports {smp_out_data[*] smp_out_valid sts_*}]
