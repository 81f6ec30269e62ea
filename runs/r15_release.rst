R15: the partition signed off; release 1.0
===========================================

Run R15 built commit 0456ef6 (release 1.0) in a fresh clone with ``make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release``, started 17:03 UTC, followed by the partition's release run, ``make handoff-views`` and ``make picture``.
Its build folder began as a copy of run R14's partition.
Commit 0456ef6 differs from run R14's commit only in the ECO script and in ``signoff/pending``, so the clone's files were dated before those results and the partition's routed database after its GDS: the stamps then ran the partition's finish and its three ECO rounds again, on the same routed database as run R14's, and every later step.
Every stage before the finish is run R14's, from commit 6593ed6, whose stage inputs equal release 1.0's.
The top had no results and was built whole.
Threads: four up to the clock tree, eight for routing and finish; the recording run with eight jobs, the partition's release run with four beside the top's build.

Partition
---------

.. code-block:: text

   clock tree:     clock reach: 6 repeaters, 13 moves, register mean 1.733 ns at placement (slow);
                   SRAM branch with no delay cell, lead 0.820 ns at placement; 114 hold buffers
   global route:   0 overflow (Metal2 63.2%); setup 0.00 ns estimated after repair
   ECO round 1:    before, on sign-off's extraction: setup +0.37 ns, hold +0.04 ns, 21 slew, fan-out and
                   capacitance violations (SRAM inputs, window fan-outs, one register at 340 fF); 9 drivers
                   upsized, among them u_read_address/read_address[32] to sg13g2_sdfrbpq_2, 39 cells changed;
                   one round of diodes cleared 4 antenna nets
   ECO rounds 2, 3: before each: setup +0.27 ns, hold +0.04 ns; 2 cells changed, then none

   recording run:   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
                    (record: 16 figures written to runs/signoff.csv)

   setup/func/slow   +0.267 ns (u_window/bank_data[87] into a Farrow unit's c3 register)
   hold              +0.210 ns slow, +0.098 ns typical, +0.037 ns fast
   clocks            port-register skew 0.392 ns at slow (bank_data registers 0.39 ns before the mean),
                     0.253 ns typical, 0.180 ns fast; clock slew 119.8 ps at typical, no pin over 150 ps;
                     register skew 0.655 ns
   electrical        no pin over: worst slew u_bank3/u_macro/A_DIN[15] 0.5923 ns (at most 0.5952),
                     worst load input_word[44] 291.1 fF, worst fan-out 8
   antenna           no net
   drc               862 KLayout rules, no marker
   lvs               67,456 instances, 35,181 nets and 293 ports compared, no fault
   routing           no net above Metal5, no open, short or rule violation; 1,257,128 um of wire
   ir                VDD 0.091%, VSS 0.084% (at most 1.5%)
   power             62.77 mW on the workload at typical
   goals             die 1,380,831 um2 (at most 1,395,000)
   faults            6 of 6 caught

The partition's release run (``signoff run signoff/ttd_channel.toml -j 4 --release``, own ``--out``) then ran on the same build, beside the top's, from 17:42 to 17:57 UTC, and compared its figures with those that the recording run had written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the recording run's (setup +0.26668 ns, hold +0.036599 ns, 62.77 mW, 1,257,128 um of wire).
The recorded figures were committed after the run; the release run read them from the clone's working copy.

Top
---

The top was built whole on the partition's views of this run, then judged by its release run (``--release``, eight jobs, 17:57 to 18:58 UTC, most of it drc and lvs).

.. code-block:: text

   clock tree:     delay chain trimmed by 9 buffers: registers 2.435 ns against 2.483 ns (partition pin 1.339 ns
                   + view's insertion 1.793 ns - margin 0.650 ns); SRAM branch of 1 delay cell ahead of the root
                   buffer, lead 0.773 ns at placement; 687 hold buffers
   global route:   0 overflow (Metal3 47.3%, Metal5 38.6%); setup 0.00 ns estimated after repair
   detailed route: antenna repair, then 0 violations
   ECO round 1:    before, on sign-off's extraction: setup -0.29 ns, hold +0.05 ns, 13 slew, fan-out and
                   capacitance violations; 4 drivers upsized (two queue registers among them), 33 cells changed;
                   one round of diodes cleared 4 antenna nets

   SIGNOFF FAIL iguazu_ttd (not signed off): 26 passed; failed: antenna, slack, electrical, levels, goals, record

   goals             die 6.7647 mm2 (at most 6.6): the one measured miss
   record            no row for iguazu_ttd in runs/signoff.csv, which a release run compares with
   antenna, slack, electrical, levels: every measured item passed; each failed only on its pending row of
                     run R12, which nothing failed under (the rows were dropped after the run)
   setup/func/slow   +0.184 ns (u_regs/command_address[1] into u_queue/occupancy[9])
   hold              +0.273 ns slow, +0.176 ns typical, +0.055 ns fast (ch2_in_data[7] into u_channel2)
   electrical        no pin over: worst SRAM input slew 0.582 ns (at most 0.595), worst load 298.8 fF
   antenna           no net (run R12: 3)
   clocks            clock slew 104.6 ps at typical; port-register skew 0.141 ns at slow
   levels            the partition's run of this GDS says PASS
   drc               590 KLayout rules, no marker; lvs: 64,325 instances, 21,112 nets, 686 ports, no fault
   routing           no net above TopMetal1; 1,919,345 um of wire, 722 um of it on TopMetal1
   ir                VDD 0.110%, VSS 0.137% (at most 1.5%), ideal supplies at the TopMetal1 pins
   power             292.7 mW on the workload at typical (251.1 mW of it in the SRAMs)
   faults            7 of 7 caught; gatesim, crossings, equiv, mutants, coverage, bench pass

The top's figures were recorded afterwards by ``signoff run signoff/iguazu_ttd.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions`` on the same build (90 s; 17 figures written, equal to the release run's; its slack check failed only on the stale pending row, as the clone's pending list had not yet been updated when it started).
Worst setup paths at the slow corner (sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, excerpt):

.. code-block:: text

   ttd_channel  u_window/bank_data[87] (Q drives 199.9 fF, slew 1.260 ns, 1.179 ns) into
                u_interpolator/g_component[1].g_polyphase[0].c3[18]/D
                arrival 9.6217 ns, required 9.8883 ns (uncertainty 0.260, setup 0.383): slack +0.2667 ns
   iguazu_ttd   u_regs/command_address[1] (Q at 2.7141 ns) into u_queue/occupancy[9]/D
                arrival 10.2392 ns, required 10.4228 ns (uncertainty 0.260, setup 0.345): slack +0.1836 ns

A second release run of the top (``signoff run signoff/iguazu_ttd.toml -j 8 --release``, own ``--out``, 19:07 to 20:11 UTC) then ran on the same build with those figures in the clone's ``runs/signoff.csv`` and the pending list of commit 05b0d4c (only the die-area row):

.. code-block:: text

   SIGNOFF FAIL iguazu_ttd (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt
   goals    die_area_um2 6.7647e+06 (at most 6.6e+06), its pending row stands
   record   19 of 19 items passed; slack, electrical, antenna, clocks, levels, drc, lvs, ir, faults pass

Its figures equal the first release run's.
The top's release run cannot pass while the die-area goal fails.

``make handoff-views`` then wrote every view of both levels in 3 minutes (19:14 to 19:17 UTC), and ``make picture`` drew ``doc/layout.png``; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

Own checks
----------

``make signoff``'s own-check steps ran after the top's run, on the final layouts of both levels (``build/signoff_logs/summary.txt``):

.. code-block:: text

   FAIL flat-timing                   PASS flat-timing-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-ttd_channel           PASS targets-broken-ttd_channel
   FAIL targets-iguazu_ttd            PASS targets-broken-iguazu_ttd

   FLAT   func  slow  setup WNS   -0.189 ns  TNS     -1.552 ns  violations     31  crossing WNS   -0.189 ns
   FLAT   func  slow  hold  WNS    0.115 ns  TNS      0.000 ns  violations      0  crossing WNS    0.255 ns
   FLAT   func  fast  setup WNS    2.873 ns                                         crossing WNS    3.115 ns
   FLAT   func  fast  hold  WNS   -0.037 ns  TNS     -1.954 ns  violations    169  crossing WNS   -0.037 ns
   FLAT   shift slow  setup WNS   16.797 ns                     shift fast setup WNS 21.848 ns (shift hold as func)

   clock report at slow           count   min / mean / max          skew      offset
   partition registers             1666   1.522 / 1.937 / 2.209 ns  0.687 ns
   partition SRAM clock pins          8   1.240 ns (mean)                     -0.697 ns
   top registers                   2258   2.252 / 2.400 / 2.627 ns  0.374 ns
   queue SRAM clock pins              4   1.481 ns                            -0.920 ns
   u_channel0 to 3 boundary registers, against the top's registers at their ports: +0.475, +0.223, +0.272, +0.451 ns
   at fast: partition SRAM lead 0.274 ns, queue SRAM lead 0.420 ns, boundary +0.156 to +0.317 ns

   scan chains: partition 417, 417, 417, 415 flops; top 565, 565, 565, 563 (clk) and 277 (ring_clk), all shifted clean
   utilization   partition 51.9% of 749,518 um2 (passes); top 36.1% of 804,128 um2 (fails, target 50%)
   fill          no fill above Metal5 in the partition, none above TopMetal1 at the top (pass)
   aspect 1.636:1, channels 20.16 um and empty, IR split VDD 0.201% and VSS 0.221% of 3% (pass)

Flat timing fails across the partition boundary, where the top's view of the partition hid both misses:

- Fast-corner hold, -0.037 ns on 169 endpoints, every one from a top register into a partition (worst ``u_band3/seg_data[90]`` into ``u_channel3/u_trajectory/segment[90]``): the partitions' boundary registers now sit 0.22 to 0.48 ns after the top's registers at their ports (run R12: 0.00 to 0.15 ns).
  The top trims its delay chain to the partition view's insertion delay less a 0.65 ns margin that run R08 measured between estimate and extraction; the clock-reach repair changed the partition's tree (view insertion 1.793 ns, run R12 2.108 ns), and that margin no longer holds.
  The margin wants measuring again on this tree; not done in this run.
- Recovery at slow, -0.189 ns on 31 endpoints: the core reset from ``u_core_reset_sync`` into partition registers' reset pins (worst ``u_channel0/u_read_address/jump``), through chains of one-drive buffers from the flow's placement repair at both levels, and into registers that the clock-reach repair now clocks earlier.

Before and after
----------------

======================================  ===================  ===================
figure                                  run R12              run R15
======================================  ===================  ===================
partition sign-off                      OPEN (27 passed)     PASS (30), release PASS (31)
top sign-off                            FAIL (25 passed)     release FAIL (31 passed; die area)
partition setup / hold                  -0.015 / +0.040 ns   +0.267 / +0.037 ns
top setup / hold                        -0.249 / -0.305 ns   +0.184 / +0.055 ns
flat setup / fast hold                  -0.614 / -0.022 ns   -0.189 / -0.037 ns
partition port-register skew            0.566 ns             0.392 ns
partition clock slew at typical         357.3 ps             119.8 ps
top capacitance misses                  1                    0
antenna (partition / top)               2 / 3                0 / 0
fill above the level's top layer        both levels          none
partition SRAM lead                     0.865 ns             0.697 ns
queue SRAM lead                         -0.095 ns            0.920 ns
boundary registers after the top's      0.00 to 0.15 ns      0.22 to 0.48 ns
======================================  ===================  ===================
