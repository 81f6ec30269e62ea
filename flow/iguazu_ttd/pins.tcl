source $::env(FLOW_COMMON)/pin_rows.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# SOUTH EDGE
# Each channel's inputs and its partition's scan ports stand straight below
# the partition's own pins, so that they run up without a turn.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ttd_channel"} continue
  regexp {channel\D*(\d+)} [$inst getName] -> index
  set pairs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^ch_in_(.*)$} $pin -> rest]} {
      lappend pairs "ch${index}_in_$rest" $iterm
    } elseif {[regexp {^scan_(in|out)\[(\d)\]$} $pin -> direction bit]} {
      lappend pairs "scan_$direction\[[expr {4 * $index + $bit}]\]" $iterm
    }
  }
  foreach {port iterm} $pairs {
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer Metal2 -location [list $x [expr {[$die yMin] / double($dbu) + 0.42}]] -pin_size {0.28 0.84} -force_to_die_boundary
  }
}

# NORTH EDGE
# The beam output leaves above the middle of the beam unit's region; the core
# clock and reset enter at the die's centre.
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ttd_channel"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set beam_middle [expr {$east_edge - $::env(THRU_MARGIN) - $::env(BEAM_REGION_WIDTH) / 2.0}]
set middle [expr {$die_width / 2}]
set beam [ports_matching beam_out_data[*]]
place_pin_row north [lrange $beam 0 31] [expr {$beam_middle - 59}] [expr {$beam_middle - 4}]
place_pin_row north [concat [lrange $beam 32 63] beam_out_valid] [expr {$beam_middle + 4}] [expr {$beam_middle + 59}]
place_pin_row north {clk rst_n} [expr {$middle - 3}] [expr {$middle + 3}]

# WEST AND EAST EDGES
# The through bus, the epoch strobe, the control ring and the test ports enter
# beside the band, the through bus in its lower four fifths.
set band_bottom [expr {$::env(SOUTH_STRIP) + $::env(PARTITION_HEIGHT) + $::env(BAND_GAP)}]
set band_top [expr {$band_bottom + $::env(BAND_HEIGHT)}]
set split [expr {$band_bottom + 0.8 * $::env(BAND_HEIGHT)}]
place_pin_row west [ports_matching thru_in[*]] [expr {$band_bottom + 2}] $split
place_pin_row west [concat epoch ring_clk ring_rst_n [ports_matching ring_in_*] [ports_matching ring_out_*] \
  scan_en test_mode [lrange [ports_matching scan_in[*]] 16 20] [lrange [ports_matching scan_out[*]] 16 20]] $split [expr {$band_top - 2}]
place_pin_row east [ports_matching thru_out[*]] [expr {$band_bottom + 2}] $split

check_all_pins_placed
