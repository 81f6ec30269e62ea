R07: partition to GDS, first whole sign-off and ECO
==================================================

The partition at ``FRAC_BITS`` = 8 was built from its placed database of run R05 (RTL of commit cc62a8d) through the clock tree, routing, fill, GDS, one ECO round and its abstract views.
Threads: four up to the clock tree, eight for routing and finish; the ECO round of this run ran on six (``make`` runs it on eight).

Clock tree
----------

The early SRAM branch needed one delay cell, as in run R05.

.. code-block:: text

   SRAM clock: branch of 1 delay cells, slowest SRAM pin 1.178 ns, lead 0.787 ns at the slow corner
   [INFO CTS-0102]  Path depth 8 - 9        (clk_regs, 495 sinks)
   [INFO CTS-0102]  Path depth 10 - 11      (gated_clk, 1,304 sinks)
   [INFO RSZ-0032] Inserted 252 hold buffers.

A trial on copies of the placed database measured the register clock arrivals at the slow corner with placement parasitics:

=======================  ==========  ==========  =========  ==============
buffer distance          min (ns)    mean (ns)   max (ns)   hold buffers
=======================  ==========  ==========  =========  ==============
100 um (this run)        1.737       2.064       2.454      252
200 um                   1.479       1.799       2.236      240
200 um, 100 um clusters  1.506       1.789       2.241      227
=======================  ==========  ==========  =========  ==============

200 um takes three buffer levels out of both trees and 0.27 ns out of the mean, at equal spread.
The partition kept 100 um in this pass, since the change would have sent it back to synthesis; the top uses 200 um.

Routing
-------

Global route: 0 overflow; the flow's worst slack +0.03 ns at the slow corner.
Detailed route on eight threads: 23 violations after the first optimization iteration, 0 after the second, no antenna violation; 33 minutes 49 seconds.

First whole sign-off, before the ECO
------------------------------------

``signoff run signoff/ttd_channel.toml`` on the routed, filled database (46 minutes on eight cores): 25 checks passed, among them drc, lvs, routing, antenna, grid, ir, power, equiv, rtl, crossings, structure, bench, coverage and mutants.
It failed on five:

.. code-block:: text

   FAIL  electrical   slew/func/slow_1p08V_125C: 35 pins over; worst u_read_address/read_address[3]$_DFF_PN0_/D 3.994 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 5 pins over; worst u_window/bank_data[22]$_DFF_PN0_/Q 339.3 fF (at most 300)
                      port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], scan_in[3], scan_out[0]
   FAIL  slack        setup/func/slow_1p08V_125C: -0.57315 ns, u_window/tap_select[11]$_DFF_PN0_/Q to u_interpolator/g_component[1].g_polyphase[1].c1[18]$_DFF_PN0_/D; 13 of 3544 endpoints miss
                      hold/func/slow_1p08V_125C: -0.079792 ns, input_word[0]$_DFF_PN0_/Q to u_bank0/u_macro/A_DIN[0]; 5 of 3544 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 360.61 ps (at most 150), input_word[0]$_DFF_PN0_/CLK; 4 of 1666 pins over
   FAIL  gatesim      0 of 22 items passed
   FAIL  record       (no recorded run yet)

- The slews: an XOR in the north band drives a read-address register by bank 0, 476 um south, over about 1,400 um of routed wire (278 fF).
  Global routing had estimated the wire short enough; detailed routing did not.
- The clock slews: a branch buffer of the register tree at y = 1,040 um drives four leaf buffers and a register in the south band, 1,020 um away.
- The four scan ports were joined to flops by the chains' stitching after the flow had buffered the ports.
- gatesim: every run from the second and third random starts failed 1 ps after the first reset (``ring_out not low in ring reset``, ``beam_out valid 1 ... at the core reset``), and every run from all ones and from the first random start passed.
  The reset synchronizers' outputs can start low; the registers behind them then see no falling edge and take the reset only at the first clock edge, as a level.
  The bench now judges outputs in the first reset from that edge on (doc/verification.rst).

ECO
---

One round of ``flow/common/eco.tcl`` on the routed database, timed with sign-off's extraction of it:

.. code-block:: text

   ECO before:  worst slack max -0.57   worst slack min -0.04
   [INFO RSZ-0038] Inserted 12 buffers in 61 nets.           (35 slew, 7 fanout, 26 capacitance violations)
   ECO: buffer on port scan_in[1] ... scan_out[0]            (4 port buffers)
   ECO: clock buffer on clknet_4_4_0_clk_regs for 3 loads at 168.24 19.53 um, slew 0.432 ns
   ...                                                        (17 clock buffers, slow-corner slews 0.174 to 0.529 ns)
   [INFO RSZ-0051] Resized 4 instances                        (setup)
   [INFO RSZ-0032] Inserted 55 hold buffers.
   ECO: 92 cells changed or new, 4 port buffers, 17 clock buffers, wires of 83 nets rebuilt

Incremental detailed routing ended with no violation; one antenna repair round and a second detailed route followed.

That round ran an earlier version of ``flow/common/eco.tcl`` by hand, on six threads, with the flow's metal fill left in place.
A whole sign-off of its result found 65 shorts between new wires and the fill (routing) and 8 in the extracted layout (lvs), and also read setup -0.44 ns, where the round's own timing of the nets it had rebuilt read +0.12 ns.
``flow/common/refill.tcl`` then removed the fill and drew it again around the wires (94,242 shapes out, 93,708 in), and the flow's final report and GDS ran again; this is the partition that was signed off.

Two later trials were stopped: a round with buffers on every net whose loads saw over 1 ns of slew (126 of them) spent over 25 minutes in the incremental global route, and, with that route bounded, its detailed route still had about 700 violations after 16 iterations.
The committed flow runs one round, with those buffers off and the fill removed before detailed routing and drawn again after; it has not been run from a clean checkout in this state.

Final sign-off
--------------

``signoff run signoff/ttd_channel.toml -j 7 --record`` on the partition after the ECO round and the new fill:

.. code-block:: text

   PASS  clocks       10 of 10 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   OPEN  electrical   slew/func/slow_1p08V_125C: 29 pins over; worst u_read_address/read_address[4]$_DFF_PN0_/D 3.849 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 5 pins over; worst u_window/bank_data[22]$_DFF_PN0_/Q 340.9 fF (at most 300)
   OPEN  slack        setup/func/slow_1p08V_125C: -0.44289 ns, u_window/bank_data[1]$_DFF_PN0_/Q to u_interpolator/g_component[0].g_polyphase[0].c2[18]$_DFF_PN0_/D; 24 of 3544 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.055867 ns, input_word[9]$_DFF_PN0_/Q to u_window/bank_data[9]$_DFF_PN0_/SCD; 1 endpoint
   OPEN  antenna      u_bank3/net6717 on Metal3 at u_bank3/u_macro/A_ADDR[4] (ratio 361.59, at most 200.00)

The clock slews, the port buffers and the earlier hold miss at the SRAM inputs are gone; the other checks pass as in the first run.
``drc`` passed as well (3 of 3 items, the SRAMs as the kit's black boxes; density not checked), and 26 checks passed in all.

.. code-block:: text

   SIGNOFF FAIL ttd_channel (not signed off): 26 passed; failed: record; open: antenna, slack, electrical

``record`` failed only on a pending row for it under which nothing failed (the run wrote the first figures to ``runs/signoff.csv``); the row has been removed, and the run has not been repeated since.
Without that row the verdict would have been OPEN.

Own clock report on the final layout
------------------------------------

``make clock-report-ttd_channel`` (sign-off's netlist and extraction, OpenStA, derates of the SDC):

.. code-block:: text

   corner  registers (min / mean / max, skew)       SRAM clock pins (mean, offset)   boundary registers (mean)
   slow    1.935 / 2.228 / 2.689 ns, 0.754 ns       1.701 ns, -0.527 ns              2.230 ns
   fast    0.855 / 1.007 / 1.287 ns, 0.432 ns       0.754 ns, -0.253 ns              1.010 ns

The SRAMs lead the register mean by 0.53 ns at the slow corner on the extracted layout, against the plan's 0.8 ns; the flow's figure of 0.79 ns rests on placement parasitics.
The register skew of 0.75 ns comes from the gated and the free branch of the tree, which the builder balanced only coarsely (its two trees are 8 to 9 and 10 to 11 buffers deep).
Every clock pin is within its slew limit at both corners and in both modes.

Gate-level checks
-----------------

``make targets-ttd_channel``: utilization 50.4% of the 773,051 um2 of free rows by the synthesized logic (target 52% within 5 points), PASS; the check fails on a database with every second cell removed (25.2%), as it must.

``make gate-sims`` on ``6_final.v``: the scan shift through all four chains (417, 417, 417 and 415 flops, 128 bits each) and the four-state run pass; the scan check fails on a lost scan enable and on a cut chain, and the four-state check on a state register with its reset tied off, as they must.
