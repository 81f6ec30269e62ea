R18: release 1.2, both levels signed off on the recovered outline
=================================================================

Run R18 built commit 762dd9e with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh working tree of the repository whose build folder began empty, started 10:23 UTC, and ran the release runs of both levels after it.
Commit 762dd9e changes, against run R17's flow (commit 3f09ab5 and the records after it):

- the top's antenna diodes before global routing (commit 359b517, ``flow/iguazu_ttd/partition_antennas.tcl``, ``ANTENNA_REACH`` in ``flow/iguazu_ttd/config.mk``): besides the diodes at the partitions' pins, one diode beside each gate more than 150 um (Manhattan) from its net's driver;
- documents only otherwise (two port tables of ``doc/interface.rst`` and the bench's run table of ``doc/verification.rst`` made well-formed tables).

Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs (four for the partition's release run); the same counts as runs R16 and R17.

The cause of run R17's stalled ECO round
----------------------------------------

Run R17's top left detailed routing with 37 nets over the antenna ratio (42 gate pins), and the ECO round's repair of them stalled in the router.
Read on run R17's databases:

- Global routing found no violation after its own repair, and none with a ratio margin of 30, 50 or 70% (``repair_antennas -ratio_margin``, one session each on run R17's ``5_1_grt.odb``): it judges each such net as one wire on its layer from driver to gate, and the driver's diffusion protects it.
- Detailed routing then hops such a wire over a blocked track. ``u_beam/net3308`` (``wire3311`` at x = 1,329 um to ``u_beam/_16424_/B`` at x = 2,281 um) has 950 um of Metal3 guides and nothing else, and the router took it up through Metal4 and Metal5 for 9 um at x = 1,777 um, beside a strap; the gate's side of the hop then holds about 500 um of Metal3 that joins the driver only when Metal5 is etched, and check_antennas read a Metal3 ratio of 412 against 200.
- The router's repair adds diodes and reroutes each failing net whole, through the band: 42 nets gave 4,149 violations after the next pass, and the passes of few violations that followed ran one worker at a time for up to 37 minutes.
- Of the 42 failing pins, 38 lay more than 150 um (Manhattan) from their net's driver, 40 more than 100 um; 1,657 load pins of the top lie beyond 150 um.

A diode beside each such gate before global routing lets the router join gate and diode at the gate in its main passes.
The change was first built on run R17's placement in a working copy (the partition of run R17, byte for byte the one that run R18 built again): 2,391 diodes, global routing without overflow, 14 violations at global route repaired to 0, 8 nets over the ratio after detailed routing, and an ECO round of about 20 minutes that ended with none.
That copy's top routed database (``5_2_route.odb``) is byte for byte equal to run R18's.

Eight pins still failed after detailed routing, six of them with a diode 6 to 123 um away on the same net: the router joined those diodes to the net on the driver's side of a hop. Two had no diode, since their nets were made by the global route's own repair (``wire`` buffers) after the diodes were placed.

Partition
---------

Built whole from 10:23 to 11:16 UTC; its figures equal run R17's in every digit that sign-off records (setup +0.064785 ns, hold +0.041802 ns, 62.663 mW, 1,247,700 um of wire), as its stage inputs equal run R17's.

.. code-block:: text

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   release run:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, own --out, 11:34 to 11:54 UTC)

   setup/func/slow   +0.065 ns (u_bank0/u_macro/B_DOUT[16] to u_window/bank_data[16])
   hold/func/fast    +0.042 ns (u_read_address/read_address[32] to u_window/tap_select[7], scan data)
   clocks            clock slew 130.3 ps at typical; port-register skew 0.314 ns at slow
   electrical        worst slew u_bank2/u_macro/A_DIN[20] 0.590 ns (at most 0.595), worst load 296.3 fF
   ir                VDD 0.140%, VSS 0.150%; drc 862 rules, no marker; antenna, lvs, routing pass

Top
---

Built whole on the partition's views from 11:12 to 12:02 UTC.

.. code-block:: text

   reset drive:    1 root (u_core_reset_sync/_7_), 339 buffers; slowest edge 1.674 ns before, 0.300 ns after
                   (224, 8 and 2 sized up in three rounds)
   clock tree:     Partition clock: 2 delay buffers removed, top registers at 2.299 ns against 2.366 ns;
                   SRAM branch of 3 delay cells at placement
   antennas:       1,160 diodes at the partitions' pins, 2,391 at gates more than 150 um from their drivers
   global route:   0 overflow (Metal2 43.5%, Metal3 54.4%, Metal5 36.1%); 14 antenna violations repaired to 0
   detailed route: 9,984 violations after the first pass, 0 after the last (16 minutes); 8 nets over the
                   antenna ratio (run R17: 37)
   ECO round 1:    before, on sign-off's extraction: setup +0.07 ns, hold +0.07 ns; 13 slew pins over 2.51 ns
                   (worst 5.73 ns on u_queue/write_slot[3]'s net, 0.87 pF), 7 loads over 300 fF; 10 drivers
                   upsized, 4 capacitance buffers, 25 cells changed, 51 nets rebuilt (1,126 violations, then
                   0); one antenna round, 10 diodes on 9 nets (884 violations, then 0); no antenna left

   SIGNOFF PASS iguazu_ttd: 31 passed; not applicable: frozen, rebuilt, record
   (signoff run signoff/iguazu_ttd.toml -j 8 --record, 12:03 to 13:29 UTC; 17 figures written to runs/signoff.csv)

   goals             die 6.5384 mm2 (at most 6.6), latency 18 (at most 20), throughput 2 (at least 2)
   setup/func        +0.105 ns slow (u_regs/command_pending into u_queue/occupancy[16]), +2.662 ns typical,
                     +3.070 ns fast; recovery +2.397 ns at slow
   hold/func         +0.305 ns slow, +0.165 ns typical, +0.078 ns fast (u_regs/response_data, scan data)
   clocks            clock slew 87.5 ps at typical; port-register skew 0.047 ns (clk), 0.336 ns (ring_clk) at slow
   electrical        no pin over: worst slew a queue SRAM's A_DIN[11] 0.531 ns (at most 0.595), worst load
                     u_band3/segment_ready 292.5 fF, worst fan-out 5
   antenna           no net (the partition's inputs are not judged: its abstract has no antenna values)
   drc               590 KLayout rules, no marker (the partition and the queue SRAMs as black boxes)
   lvs               47,979 instances, 21,111 nets and 686 ports; no open, short or port fault
   routing           0 of 21,001 signal nets open, no short, no rule violation, nothing above TopMetal1
   ir                VDD 0.226%, VSS 0.288% (at most 1.5%); power 292.9 mW; wire 2,164,300 um

The flow's result before the ECO round broke the slew limit on 13 pins, where run R17's did not: the global route's repair, which counts each diode as a load of 1 against the fan-out limit of 8, split those nets after the diodes were placed, and left a one-drive register (``u_queue/write_slot[3]``) on 0.87 pF. The round's upsizing and capacitance buffers repaired them all.

Release runs
------------

.. code-block:: text

   ttd_channel:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, own --out, 11:34 to 11:54 UTC)
   iguazu_ttd:   SIGNOFF PASS iguazu_ttd: 32 passed; not applicable: frozen, rebuilt
                 (signoff run signoff/iguazu_ttd.toml -j 8 --release, own --out, 13:29 to 14:41 UTC; record: 19 of 19 figures
                 within 2% of runs/signoff.csv)

Hand-off views
--------------

``make handoff-views`` on run R18's build, 14:52 to 14:56 UTC: every view of both levels written (GDS, timing and physical netlists, SPEF and Liberty at slow, typical and fast, SDC of both modes, LEF, pin order), the merged GDS checked against the partition's (``scripts/check_merged_gds.py``).
The top's LEF obstructs Metal1 to TopMetal1 where its GDS has shapes and leaves 324 TopMetal1 pins open; nothing is obstructed on TopMetal2.

Own checks
----------

In ``make signoff``, on the same layouts (12:02 to 13:45 UTC for the top's sign-off and the checks after it):

.. code-block:: text

   PASS flat-timing                   PASS flat-timing-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-LEVEL                 PASS targets-broken-LEVEL

   FLAT   func  slow  setup WNS    0.078 ns  TNS 0.000 ns  violations 0  crossing WNS 0.537 ns
   FLAT   func  slow  hold  WNS    0.189 ns  TNS 0.000 ns  violations 0  crossing WNS 0.372 ns
   FLAT   func  fast  hold  WNS    0.014 ns  TNS 0.000 ns  violations 0  crossing WNS 0.014 ns
   FLAT   shift slow  setup WNS   15.952 ns                shift fast setup WNS 21.441 ns

   clk   top registers               2259   2.143 / 2.309 / 2.474 ns   skew 0.331 ns
         queue SRAM clock pins          4   1.260 ns                   offset -1.050 ns
         u_channel0 to 3 clock entry        0.881, 0.825, 0.843, 0.859 ns
         u_channel0 to 3 boundary registers, against the top's registers at their ports:
                                            +0.323, +0.209, +0.226, +0.238 ns
   targets utilization 50.6% of 573,619 um2 of rows by the synthesized logic (290,204 um2), 61.6% with
           the 4,034 cells that the flow added; channels 10.08 um; 1.641:1; drops 0.366% and 0.438% summed

The flat worst hold path runs from the top's channel input ports into ``u_channel2/input_word[10]`` (+0.014 ns at fast): the partitions' boundary registers sit 0.21 to 0.32 ns after the top's registers, to which the SDC's port budgets count, and the partition clock margin (0.40 ns) was not measured again on this outline.
The queue SRAMs take the clock 1.050 ns before the top's registers at slow (run R17: 0.886 ns), further ahead than the plan's 0.8 ns; the SRAM branch came out of the tree with three delay cells where run R17's had four, and sign-off's setup and hold at the queue pass.

With the kit's standard-cell Liberty revision 0.1.4 in place of the platform's 0.1.3 (``make flat-timing TIMING_CELL_LIBRARIES=... TIMING_MODES=func``, its own folder, 13:59 to 14:06 UTC):

.. code-block:: text

   FLAT   func  slow  setup WNS   -0.181 ns  TNS  -3.483 ns  violations 47  crossing WNS  0.407 ns
   FLAT   func  fast  hold  WNS   -0.027 ns  TNS  -0.173 ns  violations 11  crossing WNS -0.027 ns
   setup: u_queue/occupancy[16] -0.181, [17] -0.139; the partitions' Farrow coefficient registers
          (c3[17] -0.163 in every partition, c3[18] -0.139, ...)
   hold:  u_channel2 input_word[7] to [14], [28], [32], from the top's channel input ports, -0.027 at worst

The queue's occupancy count, which run R17's layouts (before their ECO round) had taken out of revision 0.1.4's failing endpoints, is back among them with this run's worst setup path (above).

Before and after
----------------

==============================  ============================  ============================
figure                          run R17                       run R18
==============================  ============================  ============================
die                             3,276.0 x 1,995.84 um         3,276.0 x 1,995.84 um
antenna diodes at the top       1,160 + GR repair             1,160 + 2,391 + GR repair
nets over the ratio after DRT   37                            8
ECO round                       stopped after 90 minutes      about 20 minutes, 0 antenna
top sign-off                    FAIL on antenna, electrical   PASS
top setup / hold (sign-off)     +0.659 / +0.065 ns            +0.105 / +0.078 ns
flat setup / fast hold          +0.079 / +0.027 ns            +0.078 / +0.014 ns
top wire                        2,046,627 um                  2,164,300 um
==============================  ============================  ============================

The top's sign-off setup fell from +0.659 ns before run R17's ECO round to +0.105 ns: the worst path is again the queue's occupancy count, now from ``u_regs/command_pending`` through the register file's decode, where a two-drive fan-out buffer of the flow's repair (``fanout4270``, 8 loads, 350 fF) takes 0.80 ns and the ``nor2_2`` after it 0.98 ns. The cause of the change from run R17 was not traced further than that.
