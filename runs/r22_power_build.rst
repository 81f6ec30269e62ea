R22: the power changes built, and what they cost the top
===========================================================

Run R22 built commit 62a7e04 (the RTL of commit d2707b0: ring banks read only at new positions, clock gates on the partition's next-segment register and on the top's band segment registers, command register and gain copies) with ``make signoff`` from an empty build folder, started 03:30 UTC after the partition had been built to its abstract from 02:36.
Threads as in runs R16 to R20.

Partition
---------

The partition built without trouble and its sign-off failed one check, the fan-out of the new gated tree:

.. code-block:: text

   SIGNOFF FAIL ttd_channel (not signed off): 29 passed; failed: electrical
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_1_0_u_trajectory/segment_clk/X 16 (at most 8),
        clkbuf_1_0_0_u_trajectory/segment_clk/X 10 (at most 8)
   setup/func/slow   +0.071 ns (u_trajectory/delay[31] to u_read_address/tap_valid[0])
   hold/func/fast    +0.034 ns
   port_skew/func/slow_1p08V_125C/clk  0.361 ns (at most 0.5), u_read_address/read_address[31] at 1.473, mean 1.834
   power             54.717 mW (run R20: 63.331 mW)

The tree builder reported a path depth of 3 for the 128 next-segment registers: its H-tree placed no buffers at the levels whose branches were one or two wire units long over the registers' compact group, so two buffers drove 16 leaf buffers each, and the late-branch step then moved six of them up to the root buffer (which stopped at 8 loads).
``flow/common/clock_fanout.tcl`` now follows the tree: each clock net with more than ``CTS_CLUSTER_SIZE`` (8) loads gets one buffer of its driver's kind for each group of at most 8 loads, in order along the group's longer side; on run R22's placement it added 4 buffers and left no clock net over 8 (a trial from the placed database, ``4_1_cts.odb``).

The partition's energy per clock, by ``scripts/power_breakdown.py`` on sign-off's power run (pJ):

================================  ========  ========
kind                              R20       R22
================================  ========  ========
SRAM reads                        144.04    71.63
SRAM writes (as counted)          42.32     42.32
SRAM other                        6.47      7.18
clock tree                        96.45     96.64
registers                         113.95    108.96
combinational                     147.38    148.98
total                             550.67    475.76
total, mW                         63.331    54.717
================================  ========  ========

Each bank is read in 0.497 of the clocks (run R20: every clock).
The next-segment register's 128 flops took 0.005 mW (run R20: 0.590 mW), against 8 more delay buffers in the tree (0.16 mW) and the gate itself (0.002 mW).
Setup at slow fell from +0.240 to +0.071 ns; the worst path now runs from the delay register in the north band to the read address's tap mask (``tap_valid``), which the change did not touch, and its cause was not traced in this run.

Top
---

The top's global routing failed:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.
   Metal3   4 /  0 /  53        Metal5   3 /  0 / 79       Total 7 / 2 / 134
   Total wirelength: 2714580 um   (run R20: 2561104 um, no overflow)

The overflow lay over the band's west half (x 800 to 1,000 um, y 1,700 to 1,900 um), among the ring crossing's request data, the queue's segment data and the new clock nets: ``u_regs/command_clk`` took part in 28 of the 103 overflowing tiles and ``u_band1/segment_clk`` in 21.
The tree builder built every gated group as a shallow tree of its own (path depth 2 for the band registers, 4 for the command register, whose 142 sinks spread 530 um) and balanced each against the register tree, 8 to 9 levels deep, with a chain of delay buffers before the gate: 68 delay buffers in all, against 9 in run R20.

Trial T1 took the command register's gate out and added the fan-out step, on the same partition views: 3 overflows (Metal3 2, Metal5 1) over partition 1's west end, 62 delay buffers, 2,654,942 um of wire.
Every band gate still had a chain of 10 to 20 delay buffers before it.
The band registers' clock pins take 2.2 mW by the tool's count; the chains and the added clock wiring take part of that back and cost the band's routing, so the top's gates were taken back (commit 3f2d431) and the top's RTL is release 1.3's again.

Late-branch step
----------------

A changed late-branch step (``flow/common/clock_reach.tcl``), which judges a branch by its earliest and latest registers and tries each move before it keeps it, was run on run R22's placement as a trial: at placement, every register lay -0.268 to +0.329 ns from the mean at slow, against -0.367 to +0.302 ns with the step as it stands.
The step as it stands gave run R22's partition a port-register skew of 0.361 ns at sign-off, 0.139 ns inside the limit.

Not run
-------

``make signoff`` was stopped after the top's global routing failed, so the top has no sign-off, and no own check ran on run R22's layouts.
