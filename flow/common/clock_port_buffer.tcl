# CLOCK PORT BUFFER
# The partition's clock port drives one buffer, placed just inside the port,
# and that buffer drives every load that the port drove (the tree's roots).
# In the flat design the top's clock net then ends on one pin, so the last
# common pin of any two clock paths inside a partition lies after the top's
# wire to the port, and the common-path credit returns the derates on that
# wire. In run R25 the port drove two of the tree's buffers directly; the
# top's net to u_channel0 and u_channel1 ran 2.8 mm, and the derates on the
# 0.5 ns of wire after the top's buffer, counted once early and once late,
# took flat hold inside u_channel0 to -0.013 ns where the partition's own
# sign-off read +0.041 ns. Every register and SRAM of the partition takes the
# added buffer's delay alike, so its skews stay as the tree left them, and
# the port budgets, which count from the mean clock arrival, follow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  utl::error FLW 940 "no clock port $::env(CLOCK_PORT) with a net"
}
set loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 941 "the clock port $::env(CLOCK_PORT) drives no cell"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set y [expr {double([$box yMin]) / $dbu - $::env(CLOCK_PORT_BUFFER_DEPTH)}]
insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -load_pins $loads -location [list $x $y] \
  -buffer_name clock_port_buffer -net_name clock_port_net
set driven [llength [[$port getNet] getITerms]]
if {$driven != 1} {
  utl::error FLW 942 "the clock port $::env(CLOCK_PORT) drives $driven cells after its buffer, not one"
}
puts "Clock port buffer: $::env(CLOCK_PORT_BUFFER) at ([format %.2f $x], [format %.2f $y]) drives [llength $loads] loads of $::env(CLOCK_PORT)"
