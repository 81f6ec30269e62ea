R27: both levels' sign-off of run R26's layouts at the present RTL
===================================================================

Run R27 ran the whole sign-off of both levels again at commit 066b312, on run R26's layouts in run R26's build folder, kept from the run before.
Run R26 had built them from an empty build folder at commit 143a5eb; commit 1030ec6 then changed ``rtl/ttd_channel.sv`` (the held-word assertion waits for the reset), and the top's ``levels`` failed because the partition's sign-off report predated that change.
Between 143a5eb and 066b312 the RTL differs only in that guard, and the flow's other inputs not at all (``git diff 143a5eb 066b312 --stat -- rtl flow constraints Makefile mk``).

Commands, in the working tree at 066b312 with ``build/`` holding run R26's results (not through ``make``, whose stamps follow the RTL's content and would have built both levels again):

.. code-block:: text

   signoff run signoff/ttd_channel.toml -j 8 --record    07:16 to 07:57 UTC
   signoff run signoff/iguazu_ttd.toml -j 8 --record     07:57 to 10:38 UTC (first), 10:52 to 13:34 UTC (second)
   own checks, one at a time with the Makefile's targets  07:57 to 10:45 UTC
   make handoff-views                                      10:53 to 11:02 UTC

Eight sign-off jobs, as in runs R16 to R26.

Synthesis at the present RTL
----------------------------

Synthesis alone was run in a scratch clone with its own build folder (``make synth-ttd_channel synth-iguazu_ttd``, with the partition's views of run R26 copied in for the top, as ``make signoff`` has them there), and its netlists were compared with run R26's:

.. code-block:: text

   commit 143a5eb   partition netlist   identical to run R26's, byte for byte
                    top netlist         identical to run R26's, byte for byte
   commit 066b312   top netlist         identical to run R26's, byte for byte
                    partition netlist   31,794 cells, as run R26's; 620 sg13g2_buf_1 and 280 sg13g2_buf_2
                                        against 618 and 282; 623 instances differ in name or cell,
                                        among them one register of a set of equal registers kept
                                        under another name

So run R26 is a repeatable build of 143a5eb, while a build of 066b312 from an empty folder would lay the partition out again from a netlist that differs from run R26's in two buffers' sizes and in names, and the top again on the new partition's views.
Run R27 signs off run R26's layouts against the present RTL; the partition's ``equiv`` and ``rtl`` checks compare its final netlist with the present RTL, and the top's ``levels`` takes the partition's run at the present files.
No layout was built from 066b312.

Partition
---------

.. code-block:: text

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   (16 figures written to runs/signoff.csv, each equal to run R26's)
   setup     +0.223 ns (func, slow); hold +0.045 ns (fast)
   gatesim   24 of 24; faults 6 of 6; coverage 100% of lines and branches
   mutants   27 of 30 caught (2 others proved equivalent), control 20 of 20; survivors 12 and 23
             (lost resets on two Farrow registers) and 19 (bit 7 of the read position in the tap-1
             mask, an equivalent mutant: doc/verification.rst, Faults and mutants)
   drc (862 rules, no marker), lvs, routing, antenna pass; ir VDD 0.139%, VSS 0.143%
   power     54.661 mW

Top
---

The first run ended ``SIGNOFF FAIL iguazu_ttd: 30 passed; failed: levels``: ``levels`` now took the partition's run (``ttd_channel: build/signoff/ttd_channel/report.json says PASS``) and failed only on the row ``iguazu_ttd:levels`` left in ``signoff/pending``, under which nothing failed any more. The row was removed and the whole run made again:

.. code-block:: text

   SIGNOFF PASS iguazu_ttd: 31 passed; not applicable: frozen, rebuilt, record
   (17 figures written to runs/signoff.csv, each equal to run R26's)
   setup     func slow +0.285 ns on the partition's views; hold fast +0.116, typical +0.193, slow +0.260 ns
   electrical  worst slew u_queue/u_queue_sram_high/u_macro/A_DIN[24] 0.581 ns (at most 0.595), worst load
             u_ring/ring_out_data[1]/Q 287.2 fF (at most 300), fan-out 8 (at most 8)
   clocks    clock slew 80.5 ps at typical; port-register skew 0.043 ns (clk), 0.098 ns (ring_clk)
   ir        VDD 0.228%, VSS 0.273% (at most 1.5%)
   drc       590 KLayout rules, no marker; lvs, routing and antenna pass
   mutants   30 of 30 caught (2 others proved equivalent), control 19 of 20 (survivor: !pick in ttd_queue)
   gatesim   24 of 24; faults 7 of 7; goals: die 6,538,372 um2 (at most 6.6 mm2), latency 18, 2 samples a clock
   power     261.67 mW (run R20: 297.28 mW, -12.0%)

Both runs of the top held one thread in KLayout for about two hours, with 47 GB resident and up to 33 GB of swap in use; the first beside the own checks, the second alone (``make handoff-views`` aside), in the same time.

Own checks
----------

Every own check of ``make signoff`` ran by hand, one at a time with the ``Makefile``'s targets, beside the top's sign-off; the partition's as soon as its sign-off had ended, the top's once the top's extraction and final netlist were written (its target checks after its report).
Every check passes and every twin fails, with run R26's figures:

.. code-block:: text

   partition-compare, -broken         PASS; the twin fails on its planted tap
   scan-shift, four-state (partition)  PASS (418, 418, 418, 417 flops), twins fail
   targets-ttd_channel, -broken        PASS; the twin fails
   clock-report-ttd_channel            PASS; ring SRAMs 0.724 ns ahead (mean)
   check-floorplan-final-iguazu_ttd    PASS; the twin fails: beam_out_valid on the south edge
   flat-timing, -broken                PASS: setup +0.223 ns, hold +0.045 ns at fast, +1.915 / +0.074 ns
                                       across the boundary; the twins fail
   clock-report-iguazu_ttd, -broken    PASS; queue SRAMs 0.974 ns ahead, u_channel0 entry 0.788 ns
   scan-shift, four-state (top)        PASS, twins fail
   corridor-coupling, -broken          PASS; the twin fails
   targets-iguazu_ttd, -broken         PASS (drop sums 0.367% and 0.416%); the twin fails (first run's report)
   make handoff-views                  PASS: every view of both levels written

Not run
-------

- ``make signoff`` itself: it would have built both levels again (above), which with the top's sign-off takes about six hours.
- A build of 066b312 from an empty build folder.
- Release runs of either level and the steady-workload power runs.
- ``make signoff``'s summary: the steps ran one at a time by hand, so ``build/signoff_logs/summary.txt`` is not from this run.
