R16: flat timing across the hierarchy closed, from an empty build folder
=========================================================================

Run R16 built commit cbb6b56 with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh clone whose build folder began empty, started 20:40 UTC.
Commit cbb6b56 changes, against release 1.0 (run R15):

- the top's reset drive (``flow/iguazu_ttd/reset_drive.tcl``, sourced by ``flow/iguazu_ttd/post_resize.tcl`` after the placement repair): every buffer of the core reset's fan-out tree whose output edge at the slow corner is slower than 0.3 ns is sized up, one drive strength a round;
- the top's partition clock margin (``PARTITION_CLOCK_MARGIN``), measured again on run R15's extracted layout: 0.40 ns, was run R08's 0.65 ns;
- flat timing and the clock reports: the standard cells' Liberty is the flow platform's copy, which the flow and sign-off read, and the SDC's port budgets count from the top's own registers, as in sign-off (``mk/timing.mk``, ``scripts/timing_session.tcl``).

The changes were measured first on run R15's layouts: with the platform's Liberty and the top's reference, run R15's flat timing read a recovery miss of -0.094 ns at slow (7 endpoints, all into ``u_channel0`` through the reset's one-drive buffers) and a hold miss of -0.019 ns at fast (17 endpoints, the top's input ports into ``u_channel2``); with the kit's newer Liberty (revision 0.1.4) and every level's registers as the reference it had read -0.189 ns and -0.037 ns.
A trial build of the same commit in another clone, whose build folder began as a copy of run R15's partition, ran the top alone from 20:41 beside it, and its flat timing passed at 21:52; its top databases came out byte for byte equal to run R16's (``6_final.v``, ``6_final.def`` and ``5_route.odb``).
Threads: four up to the clock tree, eight for routing and finish, eight sign-off jobs; the trial ran beside it at the same counts.

Partition
---------

Built whole from 20:40 to 21:18 UTC (views at 21:18); its figures equal run R15's in every digit that sign-off records (setup +0.26668 ns, hold +0.036599 ns, 62.77 mW, 1,257,128 um of wire), as its stage inputs equal release 1.0's.

.. code-block:: text

   clock tree:   SRAM branch with no delay cell, lead 0.820 ns at placement (slow); 114 hold buffers
   sign-off:     SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   release run:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, own --out, 22:05 to 22:25 UTC)

Top
---

Built whole on the partition's views from 21:18 to 22:07 UTC.

.. code-block:: text

   reset drive:    1 root (u_core_reset_sync/_7_), 356 buffers in the tree; 210, 11 and 1 sized up in three
                   rounds; slowest edge 1.893 ns before, 0.300 ns after, at placement (slow)
   clock tree:     delay chain trimmed by 6 buffers: registers 2.718 ns against 2.732 ns (partition pin 1.338 ns
                   + view's insertion 1.793 ns - margin 0.400 ns); SRAM branch of 3 delay cells, lead 0.883 ns
                   at placement; 477 hold buffers (run R15: 687)
   global route:   0 overflow (Metal2 34.0%, Metal3 46.7%, Metal5 39.0%); setup -0.825 ns estimated before
                   repair (the beam unit's sums), +0.047 ns after
   detailed route: 565, 126, 99, then 0 violations
   ECO round 1:    before, on sign-off's extraction: setup +0.09 ns, hold +0.06 ns; 5 slew pins (2.78 ns at
                   u_band2/seg_valid, 0.66 ns at a queue SRAM's A_DIN[11]), 7 fan-outs over 8 (fanout1994 of
                   the reset tree at 12 among them), 3 loads over 300 fF; 7 drivers upsized, 18 buffers in
                   14 nets, 26 cells changed; two rounds of diodes

   SIGNOFF OPEN iguazu_ttd (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, record
   (signoff run signoff/iguazu_ttd.toml -j 8 --record, 22:16 to 23:11 UTC; 17 figures written to runs/signoff.csv)

   goals             die 6.7647 mm2 (at most 6.6), open under its pending row: the one item not passed
   setup/func/slow   +0.089 ns (u_regs/command_address[0] into u_queue/occupancy[10]); typical +2.797 ns,
                     fast +3.217 ns; recovery +3.994 ns at slow
   hold              +0.099 ns slow, +0.088 ns typical, +0.065 ns fast (u_channel1/seg_ready into
                     u_band1/segment_ready)
   clocks            clock slew 96.0 ps at typical; port-register skew 0.164 ns at slow
   electrical        no pin over: worst slew a queue SRAM's A_DIN[10] 0.522 ns (at most 0.595), worst load
                     input1280 287.2 fF, worst fan-out 6 (u_queue/read_half, whose net also holds 8 antenna
                     diodes, which sign-off counts as capacitance and not as fan-out)
   antenna           no net
   drc               590 KLayout rules, no marker; lvs: 64,531 instances, 20,896 nets, 686 ports, no fault
   routing           no net above TopMetal1; 1,917,482 um of wire, 1,026 um of it on TopMetal1
   ir                VDD 0.127%, VSS 0.125% (at most 1.5%), ideal supplies at the TopMetal1 pins
   power             292.67 mW on the workload at typical
   levels            the partition's run of this GDS says PASS
   faults            7 of 7 caught; gatesim, crossings, equiv, mutants, coverage, bench, rtl pass

Worst setup path at the slow corner (sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, excerpt):

.. code-block:: text

   iguazu_ttd   u_regs/command_address[0] (clock pin at 2.6741 ns, Q at 2.9984 ns) into u_queue/occupancy[10]/D
                arrival 10.6223 ns, required 10.7113 ns (uncertainty 0.260, setup 0.347): slack +0.0889 ns
   ttd_channel  u_window/bank_data[87] into u_interpolator/g_component[1].g_polyphase[0].c3[18]/D: slack +0.2667 ns
                (as in run R15)

The top's path is the queue's occupancy count, from the command address register through the register file's decode into the queue's count logic, the same logic as run R15's worst path (``command_address[1]`` into ``occupancy[9]``, +0.184 ns). The top's registers now sit 0.28 ns later at the slow corner, which both ends of the path share. Against run R15's path, the register file's decode from the register's output to ``u_regs/_0553_`` takes 2.54 ns against 2.07 ns (a ``sg13g2_buf_1`` fan-out buffer driving 130 fF and the ``sg13g2_or3_2`` driving 190 fF, as in run R15, with longer wires), and the queue's count logic after it 4.17 ns against 4.50 ns: the placement of the two modules moved, and the decode's weak drivers on loads near 200 fF are what this path spends.

Own checks
----------

``make signoff``'s own-check steps ran after the top's run, on the final layouts of both levels (``build/signoff_logs/summary.txt``):

.. code-block:: text

   PASS flat-timing                   FAIL flat-timing-broken (see below)
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-ttd_channel           PASS targets-broken-ttd_channel
   FAIL targets-iguazu_ttd            PASS targets-broken-iguazu_ttd

   FLAT   func  slow  setup WNS    0.089 ns  violations 0  crossing WNS    1.002 ns
   FLAT   func  slow  hold  WNS    0.196 ns  violations 0  crossing WNS    0.206 ns
   FLAT   func  fast  setup WNS    3.173 ns  violations 0  crossing WNS    3.173 ns
   FLAT   func  fast  hold  WNS    0.027 ns  violations 0  crossing WNS    0.075 ns
   FLAT   shift slow  setup WNS   17.154 ns, shift fast setup WNS 22.027 ns (shift hold as func)

   clock report at slow           count   min / mean / max          skew      offset
   partition registers             1666   1.498 / 1.910 / 2.186 ns  0.688 ns
   partition SRAM clock pins          8   1.232 ns (mean)                     -0.678 ns
   top registers                   2258   2.499 / 2.671 / 2.853 ns  0.354 ns
   queue SRAM clock pins              4   1.683 ns                            -0.988 ns
   u_channel0 to 3 boundary registers, against the top's registers at their ports: +0.183, -0.081, -0.075, +0.141 ns
   at fast: queue SRAM lead 0.439 ns, boundary +0.014 to +0.186 ns

   scan chains: partition 417, 417, 417, 415 flops; top 565, 565, 565, 563 (clk) and 277 (ring_clk), all shifted clean
   utilization   partition 51.9% of 749,518 um2 (passes); top 36.1% of 804,128 um2 (fails, target 50%)
   fill          no fill above Metal5 in the partition, none above TopMetal1 at the top (pass)
   aspect 1.636:1, channels 20.16 um and empty, IR split VDD 0.218% and VSS 0.209% of 3% (pass)

Flat timing passes at every mode and corner.
The worst setup endpoint is the top's own (the queue's occupancy, as in sign-off); across the boundary the least setup slack is +1.002 ns, and the reset's recovery into the partitions, -0.094 ns on run R15's layout, now has more than 1 ns.
The worst hold endpoint, +0.027 ns at fast, is inside ``u_channel3`` (a scan input of ``input_word[48]``; the partition alone reads +0.037 ns); across the boundary the least hold slack is +0.075 ns at fast.

``flat-timing-broken`` failed in this run on its third fault, not on the check: with the top's registers now 0.28 ns later, the register nearest the mean of every level's registers was a top register (``u_band1/seg_data[69]``), so the check of commit cbb6b56, which only asked whether the SDC's reference register was one of the top's own, let the fault pass.
Commit 1639acb measures the level's own reference register again after the SDC and compares; on run R16's layouts the fault then stops it (``the SDC's port budgets of clock clk count from u_band1/seg_data[69], the level's own registers from u_regs/push_data[20]``), and ``flat-timing``, ``flat-timing-broken`` and both clock reports ran again with it on the same layouts, from 23:30 to 23:42 UTC in the same clone:

.. code-block:: text

   PASS flat-timing          the same figures as above, in every mode and corner
   PASS flat-timing-broken   the missing SPEF, the injected slow path (crossing WNS -14.970 ns) and the port
                             budgets counted from every level's registers all stopped it
   PASS clock-report-ttd_channel, clock-report-iguazu_ttd, clock-report-broken

Liberty revision
----------------

Flat timing ran once more on run R16's layouts with the kit's own standard-cell Liberty (``libs.ref``, revision 0.1.4) in place of the flow platform's (revision 0.1.3), which the flow, sign-off and the project's checks read (``make flat-timing TIMING_CELL_LIBRARIES=...``, its own folder):

.. code-block:: text

   FLAT   func  slow  setup WNS   -0.160 ns  TNS  -0.735 ns  violations 22  crossing WNS  0.900 ns
   FLAT   func  fast  hold  WNS   -0.015 ns  TNS  -0.076 ns  violations 10  crossing WNS  0.035 ns
   setup: u_queue/occupancy[10] -0.160, occupancy[9] -0.150; in each partition the Farrow units'
          g_component[1] c2[18] -0.041, c2[18] of polyphase 1 -0.030, c1[18] -0.018, c3[18] -0.012, c2[19] -0.006
   hold:  scan inputs inside u_channel0 and u_channel3 (input_word[48], [19], bank_data[9], [10]), -0.015 at worst

Revision 0.1.4 gives pin capacitance ranges where 0.1.3 gives one value, which adds about 2% to the slow corner's path delays.
Neither level is closed against it; the README lists this.

Release runs
------------

The partition's release run is above.
The top's release run (``signoff run signoff/iguazu_ttd.toml -j 8 --release``, own ``--out``, 23:11 UTC to 00:24 UTC) ran on the same build with the figures that the recording run had written to the clone's ``runs/signoff.csv`` (committed after the run) and the pending list of the run's commit (only the die-area row):

.. code-block:: text

   SIGNOFF FAIL iguazu_ttd (not signed off): 31 passed; failed: goals; not applicable: frozen, rebuilt
   goals    die_area_um2 6.7647e+06 (at most 6.6e+06), its pending row stands
   record   19 of 19 items passed

Its figures equal the recording run's.
The top's release run cannot pass while the die-area goal fails.

``make picture`` drew ``doc/layout.png`` from both levels' final databases, and ``make handoff-views`` wrote every view of both levels in 3 minutes (00:24 to 00:28 UTC).
