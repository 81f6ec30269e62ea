R25: the partition signs off; flat timing fails on the top's reset tree and a partition clock net, release 1.4 not made
=======================================================================================================================

Run R25 built commit 8b3c614 with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh working tree of the repository whose build folder began empty, started 15:27 UTC, and ran the partition's release run and both steady power runs beside it. The partition signed off and passed its release run; flat timing of both final netlists then failed, and the build was stopped during the top's sign-off, so commit 8b3c614 is not tagged and release 1.3 stays the latest release.
Commit 8b3c614 changes, against run R24's build (commit d931c5d):

- the partition takes ``rst_n`` 3.5 ns after the clock at its reference register in place of 2.5 ns (``constraints/ttd_channel.sdc``, after trial T3 of run R24);
- the ECO's capacitance buffers take every driver at 98% of its limit or above, read from the report's worst pins with their figures (``flow/common/eco.tcl``, after trial T5 below);
- the last electrical repair on the global routes uses no buffer weaker than ``sg13g2_buf_4`` and no delay cell (``flow/common/post_global_route.tcl``);
- the ECO rounds are maxima, five in the partition and three at the top, and end early with a round that changes nothing; the rounds of a changed ECO start again from the flow's fill of the routed database (``Makefile``).

Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs (four for the partition's release run and its steady power run); the same counts as runs R16 to R24.

Why the ECO missed a register 0.6 fF over its limit
---------------------------------------------------

In run R24's trial T3 the partition's sign-off failed electrical on ``u_window/bank_data[15]``, 300.57 fF against 300 fF at slow, through three ECO rounds and a fourth (T3b).
An OpenROAD session with the ECO's own setup on T3b's database and sign-off's extraction (both corners loaded, as in ``flow/common/eco.tcl``) reads the same 300.57 fF: ``report_check_types -max_capacitance -verbose -net`` on that net says VIOLATED with a slack of -0.00057 pF, while ``report_check_types -max_capacitance -violators`` lists no pin and ``sta::max_capacitance_violation_count`` gives 0.
OpenSTA compares a capacitance slack with zero to within 1e-15 (its fuzzy comparison, in farads), so a driver up to 1 fF over its limit is no violator; the ECO's check for drivers still over their capacitance limit read only the violator list.
That check now reads the 1,000 worst pins of ``report_check_types -max_capacitance -max_count 1000 -digits 5`` with their limits and loads, and buffers each driver at 98% of its limit or above; it stops with an error if the report lists no pin.

Trial T5: the margin on T3's routed partition
---------------------------------------------

A copy of trial T3's partition build in a scratch working tree: the flow's fill from T3's routed database again (``do-6_1_fill``, ``do-6_report``), three ECO rounds with the new capacitance step (the ``Makefile``'s commands), the GDS, then sign-off's parasitics, slack, electrical, clocks, antenna and routing checks with their own ``--out`` and ``make flat-timing`` with run R24's final top; 14:01 to 14:37 UTC.

.. code-block:: text

   round 1  u_window/bank_data[15]/Q drives 300.3 fF against 300.0, bank_data[29]/Q 299.2 fF: 2 capacitance
            buffers; 20 cells changed, 14 drivers upsized, 47 nets rebuilt
   round 2  before it setup +0.26 ns, hold -0.06 ns; 6 cells changed (two fan-out splits among them)
   round 3  before it +0.26 / +0.05 ns; 2 cells changed
   sign-off electrical FAILS: u_bank3/u_macro/A_DIN[19] 0.620 ns of slew (at most 0.595)
            slack FAILS: recovery -0.120 ns, rst_n to u_window/read_stage_valid[1] (8 endpoints)
            capacitance passes; antenna, parasitics, clocks, routing pass
   flat timing with run R24's top: passes in both modes at both corners

The capacitance miss is gone, but two new ones stand.
The recovery path runs through ``fanout8071``, a ``sg13g2_buf_1`` that the last repair on the global routes (``flow/common/post_global_route.tcl``) added to split the reset net after the antenna diodes took its fan-out to 9: it drives 145 fF of routed wire at 0.92 ns of slew and takes 0.84 ns of the 4.3 ns from ``rst_n``, and the ECO's fan-out splits of round 2 hung three more buffers behind it.
The slew miss is on a net whose driver the third round's rebuilt wiring left 25 ps over: the third round's changes were judged by no extraction before sign-off.
Hence the last repair bars ``sg13g2_buf_1`` and ``sg13g2_buf_2``, as the ECO's repair does, and the rounds go on until one changes nothing (at most five in the partition).

Stopped starts of this build
----------------------------

- At commit 5af7ef1 (the margin alone), started 14:03 UTC and stopped at the partition's first ECO round once trial T5 had shown the two misses above.
- At commit df5b6d2 (the last repair without the weak buffers, the rounds to a round without change), started 14:39 UTC and stopped in the partition's fifth ECO round: with the weak buffers alone barred, the last repair split the reset net with a ``sg13g2_dlygate4sd1_1`` (``fanout8071``), and sign-off's extraction before rounds 3 and 4 read -0.28 and -0.19 ns of recovery. Commit 8b3c614 bars the delay cells there as well; in run R25 ``fanout8071`` is a ``sg13g2_buf_4``.

Partition
---------

Built whole from 15:27 to 16:23 UTC (views written one corner a session), signed off from 16:23 to 16:52 UTC beside the top's build.

.. code-block:: text

   Reset drive  295 buffers in the tree, slowest edge 1.424 ns before sizing, 0.299 ns after two rounds
   Clock fan-out: 4 buffers (the next-segment register's two clock nets of 16 loads each)
   last repair on the global routes: 1 fan-out violation, 1 buffer (fanout8071, sg13g2_buf_4)
   detailed route  0 violations
   ECO rounds   before round 1 setup +0.28 / hold +0.05 ns (sign-off's extraction); 20 cells changed,
                14 drivers upsized, 2 capacitance buffers (bank_data[15] at 300.3 fF, bank_data[29] at 299.2 fF)
                before round 2 +0.26 / -0.06 ns, 6 cells changed; before round 3 +0.26 / +0.05 ns, 2 cells;
                before round 4 +0.26 / +0.05 ns, 1 cell upsized (u_bank3 A_DIN[19] driver);
                before round 5 +0.24 / +0.05 ns, no pin over a limit, 0 cells changed: the rounds end

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   (16 figures written to runs/signoff.csv)
   recovery/func/slow  +0.540 ns (rst_n to u_window/read_stage_valid[1]; run R24: +0.272 ns on 2.5 ns)
   setup/func/slow     +0.243 ns (u_trajectory/delay[29] to u_read_address/read_address[24])
   hold/func/fast      +0.041 ns (u_read_address/read_address[28] to u_window/tap_select[4], scan data pin)
   clocks              port-register skew 0.363 ns at slow (at most 0.5; u_window/bank_data[31] at 1.400 ns,
                       mean 1.764 ns), 0.199 ns typical, 0.160 ns fast; clock slew 121.0 ps at typical
   electrical          worst slew u_bank3/u_macro/A_ADDR[4] 0.592 ns (at most 0.595), worst load
                       u_read_address/place6174/X 293.5 fF (at most 300), fan-out 8 (at most 8)
   ir                  VDD 0.138%, VSS 0.142% (at most 1.5%)
   drc                 862 KLayout rules, no marker; lvs, routing and antenna pass
   mutants             28 of 30 caught (3 others proved equivalent), control 20 of 20
   coverage            100% of lines (231), 100% of branches (97)
   power               54.608 mW (run R20: 63.331 mW, -13.8%)
   goals               die 1,380,831 um2 (at most 1,395,000)

The partition's release run (``signoff run signoff/ttd_channel.toml -j 4 --release``, own ``--out``, 16:52 to 17:12 UTC): SIGNOFF PASS ttd_channel, 31 passed (record: 18 of 18 items); not applicable: frozen, rebuilt, levels.

Flat timing of this partition with run R24's final top (``make flat-timing`` with ``TIMING_BUILD`` and ``TIMING_TOP_NETLIST``/``TIMING_TOP_SPEF`` set to a scratch folder and run R24's top sign-off files), 16:52 to 17:04 UTC, passes in both modes at both corners:

.. code-block:: text

   FLAT   func  slow  setup WNS    0.151 ns  crossing WNS    0.876 ns   hold WNS 0.248 ns
   FLAT   func  fast  setup WNS    2.943 ns                             hold WNS 0.035 ns  crossing 0.042 ns
   FLAT   shift slow  setup WNS   14.549 ns   shift fast  setup WNS 20.965 ns; hold as in func

The reset paths into the partitions now pass with 0.876 ns to spare on run R24's top (run R24: -0.396 ns).

Top
---

Built whole on the partition's views from 16:23 to 17:27 UTC (its synthesis began once the views were written), with the top's RTL of release 1.3.

.. code-block:: text

   Reset drive  349 buffers in the tree, slowest edge 1.767 ns before sizing, 0.300 ns after three rounds
                (buffers by size: 126 sg13g2_buf_1, 217 sg13g2_buf_2, 4 sg13g2_buf_4, 2 sg13g2_buf_8)
   clock tree   Partition clock: 0 delay buffers removed, top registers at 2.579 ns against 2.638 ns
   placement    1,160 antenna diodes at the partitions' pins, 2,432 at gates more than 150 um from their drivers
   global route 2,542,723 um; last repair on the final global routes: 1 resized, 4 buffers, then 217 hold
                buffers at 202 endpoints (run R24: none needed there)
   detailed route 0 violations
   ECO round 1  before it -1.08 / +0.10 ns (sign-off's extraction): slews up to 5.79 ns behind
                u_queue/fanout2641 (sg13g2_buf_1, 0.88 pF); 29 cells changed, 14 drivers upsized,
                6 capacitance buffers, 65 nets rebuilt, 1 antenna buffer
   ECO round 2  before it +0.21 / +0.10 ns; 6 cells changed
   ECO round 3  before it +0.20 / +0.10 ns, no pin over a limit; 0 cells changed: the rounds end

The top's sign-off run (``signoff run signoff/iguazu_ttd.toml -j 8 --record``, from 17:27 UTC) was stopped at about 18:00 UTC, once flat timing (below) had failed, to free memory for trial T7; by then 22 checks had passed and none had failed (lock, design, size, bench, structure, crossings, equiv, antenna, placement, parasitics, grid, corners, electrical, slack, coverage, clocks, constrained, exceptions, sdc, macros, gatesim, power), and ir, drc, lvs, routing, mutants, faults, goals, levels and record had not ended.
It wrote no report, so the top has no figures from run R25 in ``runs/signoff.csv``, which holds run R25's partition figures and run R24's top figures.
The own checks of ``make signoff`` did not run; ``make flat-timing`` ran on its own, with its own ``TIMING_BUILD``, from 17:31 UTC, on the top's sign-off extraction and netlist as that run had written them.

Steady workload (``signoff/power_steady/LEVEL.toml``, ``--only power``, own ``--out``): partition 54.781 mW (run R21 on release 1.3's layouts: 63.444 mW, -13.7%), 17:12 to 17:27 UTC; block 262.86 mW (297.615 mW, -11.7%) with each partition counted at 54.781 mW (``power.macro_mw`` set to that figure in the scratch run's copy of the configuration; the committed file still names run R24's 54.662 mW), 17:27 to 17:31 UTC.

Flat timing on run R25's layouts
--------------------------------

.. code-block:: text

   FLAT   func  slow  setup WNS   -0.222 ns  TNS     -1.528 ns  violations      8  crossing WNS   -0.222 ns
   FLAT   func  slow  hold  WNS    0.192 ns                                        crossing WNS    0.261 ns
   FLAT   func  fast  setup WNS    2.983 ns
   FLAT   func  fast  hold  WNS   -0.013 ns  TNS     -0.017 ns  violations      2  crossing WNS    0.004 ns
   FLAT   shift slow  setup WNS   14.676 ns   shift fast setup 20.952 ns, hold -0.013 ns (as func)

Recovery, ``u_core_reset_sync/stage[1]`` to ``u_channel1/u_window/read_stage_valid[1]`` at slow: the top's reset leaves the synchronizer at 3.23 ns and reaches ``u_channel1``'s input buffer at 6.71 ns, 1.3 ns of it in ``fanout4437``, a ``sg13g2_buf_1`` that drives 266 fF with a 1.67 ns edge; the top's reset drive had sized its tree to 0.30 ns edges on the placement estimate (``flow/common/reset_drive.tcl``), and no later step sizes it again.
Inside the partition the path takes 3.76 ns to the register, within the 3.5 ns budget's allowance (the partition's own recovery slack is +0.540 ns).
The top's own timing cannot see the miss, since the partition's view carries the requirement at ``rst_n`` without the SDC's derates (run R24).

Hold, ``u_channel0/u_window/bank_data[21]`` to ``u_channel0/input_word[54]`` (scan data pin) at fast, inside the partition: the launch clock enters ``u_channel0`` through ``clkbuf_0_clk`` (0.561 ns from the top's ``clkbuf_1_0_2_clk``) and the capture clock through ``delaybuf_9_clk`` (0.612 ns); run R24 read 0.203 ns for the first.
The top's ``clkbuf_1_0_2_clk`` drives the clock pins of ``u_channel0`` and ``u_channel1``: in run R24 its net ran 870 um straight along the partitions' north edge on Metal5 (0.351 pF), in run R25 2,816 um (0.599 pF), since global routing took it east past ``u_channel1``, down into the partitions' Metal5 corridor, west to the die's edge and back up to ``u_channel0``'s pin.
The last common pin of the two clock paths is that buffer's output, so the 5% derates on the wire after it count once early and once late, and the common-path credit (0.039 ns) returns only the part before it; the partition's own sign-off, whose clock port is driven by one cell at the port, reads +0.041 ns on its worst hold path.
The corridor check, the clock reports and the other own checks were not run on run R25's layouts.

Trial T6: the reset tree sized again in the ECO
-----------------------------------------------

The ECO sources the placement's reset drive (``flow/common/reset_drive.tcl``) after its upsizing step, with the edges from sign-off's extraction that the round has read in place of the placement estimate (``::reset_drive_extracted``), so that every buffer of the reset tree with an edge slower than ``RESET_DRIVE_SLEW`` (0.3 ns) at slow is sized up again, one drive a round.
One such round ran on a copy of run R25's finished top in a scratch working tree (17:40 to 17:53 UTC), then sign-off's parasitics, slack, electrical, antenna and routing checks with their own ``--out``, and ``make flat-timing`` with run R25's partition:

.. code-block:: text

   Reset drive: slowest edge in the tree 1.673 ns before sizing; rounds sized up 24, 2, 1 and 0 buffers,
                slowest edge 0.298 ns; 24 cells changed in all
   sign-off     slack (setup +0.219 ns, hold +0.103 ns), electrical, antenna, routing and parasitics pass
   flat         func slow setup +0.219 ns (+0.927 ns across the boundary); func fast hold -0.013 ns as before

The reset recovery is mended and the hold miss inside ``u_channel0`` stays, as the clock net was not changed.

Trial T7: a buffer at each partition's clock pin
------------------------------------------------

Each partition's clock pin got a ``sg13g2_buf_16`` of its own (``insert_buffer -load_pins``) 32 um above the pin, in the band's first rows, in ``flow/common/partition_clock.tcl`` before the partition clock balance, so that a partition takes its clock from one cell close to its port, as in its own sign-off.
Run R25's top ran again from its clock tree in a scratch working tree with that step and the ECO's reset sizing, 18:03 UTC on; since the copied build's file dates had changed, the flow ran synthesis and placement again, and its placed database equals run R25's byte for byte.

.. code-block:: text

   Partition clock: 4 pin buffers
   Partition clock: top registers 2.579 ns, partition pin 1.104 ns + insertion 1.828 ns - margin 0.250 ns
                    = 2.682 ns; 0 delay buffers removed (run R25: pin 1.060 ns, 2.638 ns)
   global route     first route without overflow (2,522,224 um; run R25: 2,542,723 um)
   flow's repair    231 buffers in 174 nets, 12 resized (run R25: 237, 16)
   incremental route after it: GRT-0116, global routing finished with congestion; the stage stopped

The step is taken back (``runs/runs.rst`` has the row); the congestion was not traced to a region, and no other remedy for the clock net was tried.

The route guides of both runs' tops (``route.guide``, read with a short script) show the Metal5 row along the partitions' north edge between the two clock pins (y 1,728 to 1,735.2 um, x 410 to 1,058 um) about as full in run R25 as in run R24: 16 other nets there against 19, at most 13 a global-routing cell against 14, so the detour comes from a row near its capacity rather than from a new obstruction; the partition's LEF is the same file in both runs.
TopMetal1 carries 1.3% of its capacity at the top. A global route of run R25's clock-tree database with ``set_routing_layers -clock Metal4-TopMetal1`` added to the layer script (scratch working tree, ``do-5_1_grt`` on eight threads, 18:41 to 18:45 UTC) came out the same as run R25's (2,542,723 um; ``clknet_1_0_2_clk`` 3,031 um of guides, 2,686 of them on Metal5), so the setting did not reach the clock nets, which was not traced; the sibling net to ``u_channel2`` and ``u_channel3`` (``clknet_1_1_2_clk``) takes 958 um in both runs. A guide for the nets to the partitions' pins was not tried.

What did not run, and what is open
----------------------------------

- Release 1.4 is not made. Run R25's top fails the project's flat timing by -0.222 ns of reset recovery into ``u_channel1`` and -0.013 ns of hold at fast inside ``u_channel0``; the ECO's reset sizing (committed after run R25, trial T6) mends the first, and nothing yet mends the second.
- The top's sign-off run of run R25 was stopped with 22 checks passed; its ir, drc, lvs, routing, mutants, faults, goals, levels and record checks did not end, and the top's release run, the own checks other than flat timing, the hand-off views and the layout picture were not made from run R25. The picture in the README is run R24's.
- Run R25's partition ended its ECO rounds in the fifth, the maximum; a layout that needs more would end with the last round's changes unjudged.
- The partition's timing view carries its requirement at ``rst_n`` without the SDC's derates (run R24); only flat timing judges the reset paths into the partitions.
- The committed steady-workload configuration of the top still counts each partition at run R24's 54.662 mW; run R25's top steady figure used 54.781 mW in a scratch copy.
- The mutants, the power tool's counting and the SRAM leads stand as in run R24's record.
