R20: release 1.3, both levels signed off on revision 0.1.4
==========================================================

Run R20 built commit bc2622b with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh working tree of the repository whose build folder began empty, started 21:11 UTC, and ran the release runs of both levels and ``make handoff-views`` after it.
Commit bc2622b changes, against run R19's build (commit 0308c5c):

- the last electrical repair on the final global routes (commit 9e42727, ``flow/common/post_global_route.tcl``): ``repair_design`` and the hold repair after it ask for footprint matching themselves;
- documents and records only otherwise (run R19's record, README, plan, integration notes, verification plan, review rows H1 to H9, ``runs/signoff.csv``).

Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs (four for the partition's release run); the same counts as runs R16 to R19.

Partition
---------

Built whole from 21:11 to 21:52 UTC. Its figures equal run R19's in every digit that sign-off records (setup +0.23967 ns, hold +0.032655 ns, 63.331 mW among them), so ``runs/signoff.csv`` kept its rows unchanged: no delay cell had changed its cell in run R19's repair, and footprint matching changed nothing here.

.. code-block:: text

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   release run:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, own --out, 22:14 to 22:29 UTC;
                 record: 18 of 18 items passed)

   setup/func/slow   +0.240 ns (u_window/bank_data[83] to u_interpolator/...c3[16])
   hold/func/fast    +0.033 ns (seg_data[32] to u_trajectory/segment[32])
   ECO rounds        before the first +0.19 / +0.01 ns (setup / hold, sign-off's extraction); the second
                     round repaired the first round's hold (-0.14 ns); before the third +0.23 / +0.03 ns

The partition's port-register skew (0.464 ns at slow in run R19, at most 0.5) traced on run R19's final layout, which run R20's equals: bank 3's data register ``u_window/bank_data[114]`` is a direct load of the level-5 clock buffer ``clkbuf_5_24__f_gated_clk``, which drives only it and a long-wire buffer (``wire7320``), so its clock skips the level-4 and leaf buffers that the other registers pass (1.406 ns at its clock pin at slow in a session on run R19's release extraction, against 1.578 ns at a Farrow register behind a leaf buffer; sign-off's clocks check read 1.317 ns against the registers' mean of 1.782 ns).
The project's own step after the tree (``flow/common/clock_reach.tcl``, late branches) moved that buffer up twice, from ``clkbuf_4_12_0_gated_clk`` to ``clkbuf_3_6_0_gated_clk`` and on to ``clkbuf_1_1_1_gated_clk``, since its registers' mean arrived late (2.054 ns, then 1.951 ns, against all registers' 1.751 and 1.737 ns, on placement parasitics at the clock tree); the registers behind ``wire7320`` made that mean late, and the move that brought it in took ``bank_data[114]``, the buffer's one direct register, well ahead of the rest.
The step judges a branch by its registers' mean alone; eleven of the partition's sinks hang directly on a non-leaf buffer of the tree in all (seven in the Farrow and window registers, three of ``u_read_address``, and the clock gate on its root buffer).
The skew passes with 36 ps to spare; the step is not changed in this release.

Top
---

Built whole on the partition's views from 21:52 to 23:03 UTC.
Every stage read as in run R19, and the top's routed and final databases (``5_2_route.odb``, ``6_final.odb``) are byte for byte run R19's: the footprint matching of the last repair changed no cell here either (its global-route database differs from run R19's in its bytes; the routed one does not).

.. code-block:: text

   clock tree:     Partition clock: 0 delay buffers removed, top registers at 2.584 ns against 2.668 ns;
                   SRAM branch of 3 delay cells, lead 0.763 ns at placement; 697 hold buffers
   antennas:       1,160 diodes at the partitions' pins, 2,428 at gates more than 150 um from their drivers
   global route:   0 overflow (Metal2 44.1%, Metal3 54.8%, Metal5 37.7%); 13 antenna violations repaired to 0
   last repair:    9 slew and 12 capacitance violations found, 14 buffers, then 17 hold buffers
   detailed route: 0 violations after the last pass (30 minutes); 9 nets over the antenna ratio
   ECO round:      before it +0.12 / +0.11 ns (setup / hold, sign-off's extraction); 24 pins over the slew
                   limit and 11 over the capacitance limit; 26 cells changed, 11 drivers upsized,
                   3 capacitance buffers, 51 nets rebuilt; antennas repaired to 0

   SIGNOFF PASS iguazu_ttd: 31 passed; not applicable: frozen, rebuilt, record
   (signoff run signoff/iguazu_ttd.toml -j 8 --record, 23:03 to 00:22 UTC; 17 figures written to
   runs/signoff.csv, equal to run R19's, so the file kept its rows)

   goals             die 6.5384 mm2 (at most 6.6), latency 18 (at most 20), throughput 2 (at least 2)
   setup/func        +0.143 ns slow (u_band1/sample_valid to u_beam/g_component[3].sum[18]), +2.163 ns typical,
                     +2.934 ns fast
   hold/func         +0.253 ns slow, +0.169 ns typical, +0.107 ns fast (u_channel1/smp_out_valid to
                     u_band1/sample_valid)
   electrical        no pin over: worst slew u_queue/u_queue_sram_high/u_macro/A_DIN[11] 0.531 ns (at most 0.595),
                     worst load 282.4 fF, worst fan-out 6
   clocks            clock slew 79.3 ps at typical; port-register skew 0.064 ns (clk), 0.380 ns (ring_clk) at slow
   ir                VDD 0.263%, VSS 0.320% (at most 1.5%); power 297.3 mW; wire 2,258,115 um
   drc, lvs          590 KLayout rules, no marker; lvs, routing and antenna pass
   mutants           29 of 30 caught (survivor: u_channel2.u_trajectory.d2 never reset), control 19 of 20
   coverage          100% of lines, 99.5% of branches

Sign-off notes that its electrical check counts antenna diodes as capacitance and not as fan-out, while the flow's repair counts each as a load against the fan-out limit of 8 (below).

Release runs
------------

Run from the same working tree on run R20's build, each with its own ``--out``; the top's started once the whole run had written its records and ran beside the own checks and the hand-off views.

.. code-block:: text

   ttd_channel:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, 22:14 to 22:29 UTC; record: 18 of 18 items)
   iguazu_ttd:   SIGNOFF PASS iguazu_ttd: 32 passed; not applicable: frozen, rebuilt
                 (signoff run signoff/iguazu_ttd.toml -j 8 --release, 00:23 to 01:49 UTC; record: 19 of 19 items, each of the 17 figures within 2% of runs/signoff.csv)

Release 1.3 is tagged ``release-1.3`` at commit bc2622b, the commit that run R20 built.

Hand-off views
--------------

``make handoff-views`` on run R20's build, 01:19 to 01:24 UTC, beside the top's release run: every view of both levels written (GDS, timing and physical netlists, SPEF and Liberty at slow, typical and fast, SDC of both modes, LEF, pin order), the merged GDS checked against the partition's (``scripts/check_merged_gds.py``: 4 instances of ``ttd_channel`` with the partition's layout).
The timing sessions of the top's Liberty read the kit's revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``) and the partition's views of the same corner; the partition's Liberty is the abstract that the top was built with, one session a corner.
The top's LEF obstructs Metal1 to TopMetal1 where its GDS has shapes and leaves 324 TopMetal1 pins open; nothing is obstructed on TopMetal2. Pins: 684 at the top, 291 at the partition.

Own checks
----------

In ``make signoff``, on the same layouts, after the top's sign-off (00:22 to 01:08 UTC); ``build/signoff_logs/summary.txt`` ends with every step passing:

.. code-block:: text

   PASS flat-timing                   PASS flat-timing-broken
   PASS corridor-coupling             PASS corridor-coupling-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-LEVEL                 PASS targets-broken-LEVEL

   FLAT   func  slow  setup WNS    0.143 ns  TNS 0.000 ns  violations 0  crossing WNS 0.731 ns
   FLAT   func  slow  hold  WNS    0.238 ns  TNS 0.000 ns  violations 0  crossing WNS 0.308 ns
   FLAT   func  fast  hold  WNS    0.027 ns  TNS 0.000 ns  violations 0  crossing WNS 0.075 ns
   FLAT   shift slow  setup WNS   14.463 ns                shift fast setup WNS 20.845 ns

   corridor  with the other level's wiring: top setup +0.142 ns (-1 ps), hold +0.023 ns (-4 ps);
             the partition unchanged in every instance (setup +0.240 ns, hold +0.033 ns)
   corridor twin: the plates with 5 times the capacitance on class nets read -8.299 ns (coupling -8.539 ns
             in u_channel0, -8.442 ns at the top)

   clk   top registers               2266   2.444 / 2.623 / 2.745 ns   skew 0.301 ns
         queue SRAM clock pins          4   1.712 ns                   offset -0.911 ns
         u_channel0 to 3 clock entry        0.884, 0.808, 0.835, 0.852 ns (means)
         ring SRAMs                         0.773 to 0.777 ns ahead of the partitions' registers
         u_channel0 to 3 boundary registers, against the top's registers at their ports:
                                            +0.055, -0.087, -0.054, -0.037 ns
   scan shift   partition chains of 417, 417, 417 and 415 flops; top 21 chains (the partitions' 16 and
                567, 567, 567, 565 and 277 of the top's own), 9,207 scan flops; every twin failed
   targets  partition 51.9% of its rows by the synthesized logic (389,169 um2; 58.0% with the 3,260 cells
            that the flow added); top 50.7% (290,792 um2; 62.7% with 4,359 cells); channels 10.08 um;
            1.641:1; no fill above either level's top layer; IR sums 0.412% and 0.465%

These equal run R19's figures, as its layouts do.

The flow's electrical result: trials at global routing
------------------------------------------------------

The flow's result before the top's ECO round breaks the slew and capacitance limits again in run R20 (24 pins over the slew limit and 11 over the capacitance limit by sign-off's extraction), on the nets of run R19.
Each trial below ran the top's global-routing stage alone on run R19's clock-tree database (``do-5_1_grt``, eight threads, a scratch working tree at commit bc2622b with the change), and is judged by the same report as the stage's last lines (``report_check_types`` on global routing's parasitics).
A fresh session's full global route, or guides read back (``read_guides`` gives no parasitics, ``GRT-0008``), does not reproduce the stage's routes, so neither serves as a measure.

What run R19's databases show:

- The diodes of ``flow/iguazu_ttd/partition_antennas.tcl`` are placed at their gates and then legalized: the 3,588 diodes moved 110,545 um in total, up to 207.8 um.
  At the end of global routing 737 of the 2,428 long-net diodes lay within 5 um of a load of their own net, 590 within 5 to 20 um, 794 within 20 to 100 um, 249 within 100 to 500 um, and 58 further or on nets where a buffer drives diodes alone.
- ``u_ring/ring_out_data[3]`` (0.88 pF, 5.5 ns of slew by global routing) drives a long-wire buffer from the placement stage (``wire2586``), which the diode was placed beside; the 40 x 40 um window round that buffer was 88% full at placement, and the legalizer put the diode 226 um west, where 63 diodes lie within 40 x 40 um.
  The net's global route reaches the diode by 650 um east, south and 1,640 um back west on Metal5 (3,060 um of Metal5 guides in all); the driver drives that branch.
  The record of run R19 put this net down to the repair's buffer; the diode was never beside its gate.
- The flow's repair at global routing counts each diode as a load against the fan-out limit of 8 (139 fan-out violations, 229 buffers), and leaves 213 diodes on the driver's side of a buffer that now drives their gate.

Trials:

.. code-block:: text

   trial                                                          after the stage's last repair
   run R19 as built                                               24 slew + 8 capacitance pins, worst 5.65 ns
   a  diodes joined to their gates' nets before the last repair   stopped: EST-0104 at the next estimate
   b  as a, parasitics estimated from placement first             31 pins, worst 7.59 ns (a new fan-out buffer)
   g  diodes joined to their gates' nets after the last repair,   242 joined, 10 buffers left without loads
      by the gate's name; buffers without loads removed           removed; the ring outputs unchanged (their
                                                                  gate is the placement's buffer, same net)
   h  g, and diodes that the legalizer put more than 20 um from   883 removed; the flow's repair 8 slew / 112
      their gates removed before global routing                   fan-out / 24 capacitance violations (run
                                                                  R19: 17 / 139 / 19); 18 pins left, worst
                                                                  7.64 ns on a new sg13g2_buf_1 fan-out buffer
                                                                  driving 5 diodes and 5 gates over 360 um
   j  h, and one diode for gates within 20 um of each other       2,205 diodes (223 gates share one), 851
                                                                  removed; 26 pins left, worst 4.31 ns

In a further trial that deleted the diodes lying more than 20 um from their gates after the last repair (956), the timer's report in the same session still listed a diode that the database had deleted: the edits had bypassed the timer's netlist, which would explain ``EST-0104`` at the next estimate (the tool's source is not on this machine, so the message's cause was not read); no repair should follow such edits in the same session.
None of the trials brings the flow's result within the limits, and none was kept; the ECO round, which upsizes the drivers on sign-off's extraction, remains the step that meets them.
Fewer, closer diodes (trials h and j) take out the long branches that the legalizer made, but the last repair then builds one-drive fan-out buffers on nets whose global routes detour, and leaves them over the limit.

What did not run, and what is open
----------------------------------

- The diode trials ran through the top's global routing only; none was routed in detail or extracted, so their effect on the antenna ratio after detailed routing and on sign-off's figures is not known.
- The flow's result before the top's ECO round still breaks the slew and capacitance limits (24 and 11 pins); the ECO round meets them, and sign-off's electrical check passes at both levels.
- The queue SRAMs take the clock 0.911 ns ahead of the top's registers (plan about 0.8 ns), and the partition's port-register skew is 0.464 ns of 0.5 ns; the late-branch step that causes the latter is not changed.
- The partition's release run and the top's were run once each, on this build; the top's release run shared the machine with the own checks and the hand-off views.
