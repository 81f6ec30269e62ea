# SCAN CHAINS
# Each clock's flops are walked in a serpentine over 50 um rows of the layout
# and the walk is cut into that clock's chains of equal length. SCAN_PLAN lists
# each clock with the scan port bits of its chains, for example "clk 0 1 2 3".
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {50 * $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]

set plan {}
foreach word $::env(SCAN_PLAN) {
  if {[string is integer $word]} {
    dict lappend plan $clock $word
  } else {
    set clock $word
    dict set plan $clock {}
  }
}

dict for {clock bits} $plan {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      utl::error FLW 910 "[$inst getName] on $clock is not a scan flop."
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    set along [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
    lappend flops [list $row $along $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

  set count [llength $flops]
  set chains [llength $bits]
  set length [expr {($count + $chains - 1) / $chains}]
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 911 "$count flops on $clock need chains of $length, over $::env(SCAN_MAX_LENGTH)."
  }
  puts "Scan: $count flops on $clock in $chains chains of at most $length"

  foreach bit $bits {
    set chain [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # A chain must not end on a synchronizer's first stage, whose output the
    # scan port would then load, so such a flop trades places with an earlier one.
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index > 0 && [string match $::env(SCAN_NOT_LAST) [[lindex $chain $index] getName]]} {incr index -1} {}
    if {$index != $last} {
      set swapped [lindex $chain $index]
      lset chain $index [lindex $chain $last]
      lset chain $last $swapped
    }

    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $chain {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect $scan_enable
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]_q"]
        $output connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$bit\]"]
    set tied [$port getNet]
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
}
