if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# CLOCKS
if {$::sdc_mode eq "shift"} {
  set core_period 50.0
} else {
  set core_period 8.695
}
set ring_period 50.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODES
if {$::sdc_mode eq "func"} {
  # Functional mode: the tester holds scan_en and test_mode low outside scan
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$::sdc_mode eq "shift"} {
  # Shift mode: the tester holds scan_en and test_mode high for the whole shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

proc budget {direction reference delay ports} {
  set_${direction}_delay {*}$reference -max $delay $ports
  set_${direction}_delay {*}$reference -min 0.0 $ports
}

if {$::sdc_mode eq "shift"} {
  set channel_budget 25.0
  set beam_budget 25.0
  set through_budget 25.0
  set epoch_budget 25.0
  set core_half 25.0
} else {
  set channel_budget 3.5
  set beam_budget 4.3
  set through_budget 3.9
  set epoch_budget 3.5
  set core_half [expr {0.5 * $core_period}]
}
set ring_budget 25.0
set ring_half [expr {0.5 * $ring_period}]

# CHANNEL INPUTS
budget input $core $channel_budget [get_ports {ch*_in_data[*] ch*_in_valid}]
budget output $core $channel_budget [get_ports ch*_in_ready]

# BEAM OUTPUT
budget output $core $beam_budget [get_ports {beam_out_data[*] beam_out_valid}]

# THROUGH BUS
budget input $core $through_budget [get_ports {thru_in[*]}]
budget output $core $through_budget [get_ports {thru_out[*]}]

# TIME BASE
budget input $core $epoch_budget [get_ports epoch]

# CONTROL RING
budget input $ring $ring_budget [get_ports {ring_in_data[*] ring_in_frame}]
budget output $ring $ring_budget [get_ports {ring_out_data[*] ring_out_frame}]

# SCAN
# Chains 0 to 19 shift on clk, chain 20 on ring_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
budget input $core $core_half [get_ports [concat scan_en test_mode $core_scan_in]]
budget output $core $core_half [get_ports $core_scan_out]
budget input $ring $ring_half [get_ports {scan_in[20]}]
budget output $ring $ring_half [get_ports {scan_out[20]}]

if {$::sdc_mode eq "flow"} {
  # The flow leaves scan_en and test_mode free so that the shift paths get hold
  # repair, but both are held in the functional mode and change at the 50 ns
  # shift period in test, where the shift mode times them, so their setup at
  # the core period is cut.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# RESETS
# Both reset inputs are asserted asynchronously and released through a
# two-stage synchronizer in their own domain. They have no input delay, and
# every path from them is bounded by one core period from the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset inputs are asynchronous, so their hold and removal checks are meaningless
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Only held data cross, qualified by a toggle
# through a two- or three-stage synchronizer, so the data must settle within one
# core period, well inside the two core periods the toggle takes at the least.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data across the asynchronous crossing have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The same bound holds towards the ring, whose synchronizer takes two ring_clk periods
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data across the asynchronous crossing have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
