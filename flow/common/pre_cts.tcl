# SRAM CLOCK PINS
# The SRAMs are clocked by a branch of their own, built after the register
# tree, so their clock pins leave the net before the tree builder reads it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $::env(EARLY_CLOCK_MACROS) [[$inst getMaster] getName]]} continue
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    lappend ::macro_clock_pins [list [$inst getName] $name [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "Detached [llength $::macro_clock_pins] SRAM clock pins from the register tree"
