source $::env(FLOW_COMMON)/pin_rows.tcl
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

# SOUTH EDGE
place_pin_row south [concat scan_en [ports_matching scan_in[*]]] [expr {0.03 * $width}] [expr {0.12 * $width}]
place_pin_row south [concat [ports_matching ch_in_data[*]] ch_in_valid ch_in_ready] [expr {0.13 * $width}] [expr {0.87 * $width}]
place_pin_row south [ports_matching scan_out[*]] [expr {0.88 * $width}] [expr {0.97 * $width}]

# NORTH EDGE
place_pin_row north [concat [ports_matching seg_data[*]] seg_valid seg_ready] [expr {0.03 * $width}] [expr {0.44 * $width}]
place_pin_row north [concat tbase_start [ports_matching cfg_*]] [expr {0.445 * $width}] [expr {0.485 * $width}]
place_pin_row north {clk rst_n} [expr {0.49 * $width}] [expr {0.51 * $width}]
place_pin_row north [ports_matching sts_*] [expr {0.515 * $width}] [expr {0.57 * $width}]
place_pin_row north [concat [ports_matching smp_out_data[*]] smp_out_valid] [expr {0.58 * $width}] [expr {0.97 * $width}]

check_all_pins_placed
