R13: first clean-checkout build with the clock and beam fixes
=============================================================

Run R13 built both levels from a fresh clone of commit 352e43e into an empty build folder (``make signoff SIGNOFF_FLAGS=--release``, started 14:52 UTC).
Before its sign-off runs read them, the clone was fast-forwarded to commit 8f69cb7, which only empties ``runs/signoff.csv`` of run R12's figures; no stage reads that file.
It built, for the first time: the SRAM branch's delay cells ahead of its root buffer (``flow/common/macro_clock.tcl``), the first version of the partition's clock-reach repair (``flow/common/clock_reach.tcl``), the ECO's repeated antenna repair, its electrical repair without delay cells or buffers weaker than ``sg13g2_buf_4``, the fill limited to each level's layers, and a copy of the applied gain for each beam component (``rtl/ttd_gain_copy.sv``).
Threads: four up to the clock tree, eight for routing and finish; sign-off with eight jobs.

The partition's whole run found three misses that the flow could repair at their cause, so run R14 followed on a changed flow, and run R13's top was stopped when its flow had finished, before its sign-off run.

Partition
---------

.. code-block:: text

   clock tree:     clock reach: 6 repeaters, 45 moves; SRAM branch with no delay cell, lead 0.847 ns at placement;
                   119 hold buffers (run R12: 202)
   global route:   0 overflow (Metal2 63.4%); setup -0.12 ns estimated after repair
   ECO round 1:    before, on sign-off's extraction: setup +0.30 ns, hold +0.05 ns, 10 SRAM inputs over their
                   slew limit, 10 nets over their fan-out limit, 1 net over 300 fF; 21 buffers, 10 drivers upsized;
                   antenna repair cleared 5 of 6 nets, then 3 rounds left the sixth
   ECO round 2:    before: setup +0.29 ns, hold -0.12 ns, 2 fan-out violations; 1 hold buffer;
                   4 more antenna rounds left the same net

   SIGNOFF FAIL ttd_channel (not signed off): 26 passed; failed: antenna, slack, clocks, electrical, record

   setup/func/slow   +0.232 ns (run R12: -0.015 ns)
   hold              +0.038 ns
   antenna           u_window/_0316_ on Metal2 at u_window/_1861_/B, ratio 397.48 (at most 200)
   electrical        u_bank2/u_macro/A_DIN[19] at 0.5982 ns against 0.5952 ns at slow (1 pin)
   clocks            clock slew passes at every corner (run R12: 357.3 ps at 3 pins);
                     port-register skew 0.654 ns at slow (0.525 ns at typical) against 0.5: 7 registers,
                     u_read_address/read_address[5] at 2.510 ns against a mean of 1.855 ns
   slack             failed only on its pending row of run R12, which nothing failed under
   record            no row in runs/signoff.csv, which a release run compares with
   drc, lvs, routing, ir, power (62.96 mW), grid, gatesim, equiv, faults (6 of 6), goals pass

Setup passed with +0.232 ns: the ECO's electrical repair no longer uses delay cells, which had put 1.5 ns on run R12's worst path.

The antenna net is a long Metal2 wire to a two-input gate in the window.
Each round of diode repair added a diode that legalization placed away from the gate, where it joins the net beyond the long wire, so seven rounds left the ratio in place and added seven loads to the net.

The port-register skew came from the first version of the clock-reach script.
It moved a buffer up the tree only when all of its registers were late, and the south band's repeater in the middle band (``wire6775``) also drove a few registers that were not, so the script moved four of that repeater's leaf buffers onto its driver, ``clkbuf_4_5__f_clk_regs`` in the north band.
That buffer then drove 1 mm of wire round two pairs of banks (0.78 ns of slew at its far loads at typical), the repeater's input with it, and the repeater's remaining leaf clocked ``u_read_address`` 0.65 ns after the mean.
The placement estimate that the script judges by takes that wire straight over the banks: on run R12's tree it read the worst port register 0.41 ns after the mean, global routing's estimate 0.59 ns and sign-off 0.57 ns.

Changes for run R14 (commit 6593ed6): the script judges a branch by its registers' mean, moves the topmost movable buffer, and never lengthens a buffer's input wire by more than 150 um, with a bound of 0.2 ns; on run R12's tree this takes the worst port register from 0.59 to 0.38 ns after the mean by global routing's estimate.
The ECO stops diode repair after two rounds and puts a ``sg13g2_buf_16`` beside each gate still over the ratio; on run R13's partition database that cleared the net and routed clean.
A third ECO round repairs what the second leaves.

Top
---

The top's flow ran to its final GDS with its ECO round; its whole sign-off run was stopped as it began, so that run R14 had the machine.
A partial sign-off run then read the final database (``signoff run signoff/iguazu_ttd.toml --only slack,clocks,electrical,antenna``, own ``--out``; it reads the partition's views of the same build):

.. code-block:: text

   clock tree:     SRAM branch of 4 delay cells ahead of the root buffer, lead 0.843 ns at placement; 524 hold buffers
   global route:   0 overflow (Metal3 48.3%, Metal5 38.3%); setup -0.03 ns estimated after repair
   detailed route: antenna repair 53, 16, then 0 violations
   ECO round 1:    before, on sign-off's extraction: setup -0.26 ns, hold +0.04 ns, 6 slew, 6 fan-out and
                   6 capacitance violations; 23 cells changed, 7 drivers upsized; antenna repair cleared 2 nets

   slack             setup +0.085 ns at slow (u_regs/command_address[0] into u_queue/occupancy[9]);
                     hold +0.075 ns at slow, +0.044 ns at fast (into the low queue macro's A_DIN[25])
   clocks            pass: clock slew 114.3 ps at typical, port-register skew 0.168 ns at slow
   antenna           no net (run R12: 3)
   electrical        1 pin: u_ring/segment_word0[1] drives 308.6 fF at slow (at most 300)
   slack and antenna failed only on their pending rows of run R12, which nothing failed under

Both of run R12's timing misses at the top are gone: the beam unit's four copies of the gain took the multiply off the worst paths, and the queue macros' branch, with its delay cells ahead of the root buffer, now clocks them ahead of the registers (hold +0.044 ns at the low queue macro's data input at fast, run R12 -0.305 ns at slow).
The one capacitance miss is a register output that the ECO could not upsize further and that the flow's repair had judged under 300 fF by its estimate (run R12's was 301.4 fF); run R14 builds the same top flow.

Not run for run R13: the top's whole sign-off, the project's own checks, the hand-off views.
