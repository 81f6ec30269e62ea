# PORT BUFFERS
# The flow buffers the ports before placement, and the scan chains are
# stitched after it, so a scan port can meet a flop directly: six did in run
# R08 (scan_in[18] to [20], scan_out[16], [19] and [20]). Before global
# routing, each port but the clock that meets logic with no buffer between
# gets one beside it: an input's buffer takes all the port's loads, an
# output's buffer drives the port alone. Antenna diodes do not count as logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match "sg13g2_antenna*" [$master getName]] || [$master isBlock]} continue
    set buffer [expr {[string match "sg13g2_buf_*" [$master getName]] || [string match "sg13g2_dlygate*" [$master getName]]}]
    if {[$bterm getIoType] eq "INPUT" && !$buffer} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffer} { set bare 1 }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location $location \
      -buffer_name port_buffer$::port_buffers -net_name port_net$::port_buffers
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [sta::find_pin [$bterm getName]] -location $location \
      -buffer_name port_buffer$::port_buffers -net_name port_net$::port_buffers
  }
  puts "Port buffer on [$bterm getName]"
  incr ::port_buffers
}
puts "Placed $::port_buffers port buffers"
