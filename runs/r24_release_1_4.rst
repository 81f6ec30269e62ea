R24: the power changes signed off at both levels; flat timing fails, release 1.4 not made
=========================================================================================

Run R24 built commit d931c5d, meant as release 1.4, with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh working tree of the repository whose build folder began empty, started 08:04 UTC, and ran the release runs of both levels, the steady workload's power runs and ``make handoff-views`` beside and after it.
Both levels are SIGNOFF PASS, but the project's own flat timing of both final netlists fails on the partitions' reset recovery (below), so commit d931c5d is not tagged and release 1.3 stays the latest release.
Commit d931c5d changes, against run R23's build (commit 04830aa):

- the top takes two ECO rounds (``ECO_ROUNDS_iguazu_ttd`` in the ``Makefile``), after trial T2 below;
- documents and records only otherwise (run R23's record, README, plan, integration and memory-change notes, layout picture).

Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs (four for the partition's release run and its steady power run); the same counts as runs R16 to R23.

Trial T2: the top's second ECO round on run R23
-----------------------------------------------

Before the build, one more ECO round ran on a copy of run R23's finished top (a scratch working tree at commit d931c5d, the same commands as the ``Makefile``'s round: sign-off's extraction, ``flow/common/eco.tcl`` on eight threads, the final report and GDS), and sign-off's parasitics, electrical, slack, antenna and routing checks judged the result:

.. code-block:: text

   ECO: eco_cap_buffer0 takes the loads of u_queue/_0794_/X
   ECO: 6 cells changed or new, 0 drivers upsized, 1 capacitance buffers, 0 data buffers, 0 port buffers,
        0 clock buffers, wires of 6 nets rebuilt
   electrical   19 of 19 items passed: worst slew u_queue/u_queue_sram_high/u_macro/B_ADDR[6] 0.460 ns
                (at most 0.595), worst load u_band1/sample_data[30] 286.8 fF (at most 300), fan-out 8
   slack        39 of 39 items passed: setup +0.151 ns, hold +0.102 ns
   antenna, routing, parasitics pass

Run R24 repeats run R23 up to the top's first ECO round (the same thread counts and inputs), and its second round made the same change.

Partition
---------

Built whole from 08:04 to 08:54 UTC (views written one corner a session), signed off from 08:54 to 09:19 UTC beside the top's build.
Its final database and netlist equal run R23's byte for byte (``6_final.odb``, ``6_final.v``, ``5_route.odb``), and its figures equal run R23's in every digit that sign-off records, so ``runs/signoff.csv`` kept its rows.

.. code-block:: text

   Clock fan-out: 4 buffers (the next-segment register's two clock nets of 16 loads each)
   ECO rounds   before the first -0.76 ns (rst_n recovery into bank_data; 17 cells, 13 drivers upsized),
                before the second +0.02 / -0.04 ns (3 cells), before the third +0.30 / +0.05 ns (none)

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup             +0.272 ns (recovery rst_n to u_window/bank_data[15] at slow; setup +0.295 ns,
                     u_window/bank_data[35] to u_interpolator/...c2[19])
   hold/func/fast    +0.037 ns (u_window/bank_data[15] to u_read_address/previous_lsb, scan data pin)
   clocks            port-register skew 0.312 ns at slow (at most 0.5; u_window/bank_data[92] at 1.438 ns,
                     mean 1.750 ns), 0.210 ns typical, 0.187 ns fast; clock slew 90.4 ps at typical
   electrical        worst slew u_bank3/u_macro/A_DIN[9] 0.581 ns (at most 0.595), worst load
                     u_read_address/tap_valid[2] 297.8 fF (at most 300), fan-out 8 (at most 8)
   ir                VDD 0.135%, VSS 0.143% (at most 1.5%)
   drc               862 KLayout rules, no marker; lvs, routing and antenna pass
   mutants           28 of 30 caught (survivors: a Farrow unit's sample and c2 never reset), control 20 of 20
   coverage          100% of lines, 100% of branches
   power             54.489 mW (run R20: 63.331 mW, -14.0%)
   goals             die 1,380,831 um2 (at most 1,395,000)

Top
---

Built whole on the partition's views from 08:55 to 10:13 UTC (its synthesis began beside the partition's views), with the top's RTL of release 1.3; signed off from 10:14 to 11:54 UTC.
Every stage up to the first ECO round reads as in run R23: 9 delay buffers in the tree, 1,160 diodes at the partitions' pins and 2,420 at gates more than 150 um from their drivers, global routing without overflow (2,528,949 um), detailed routing with 0 violations and 6 nets over the antenna ratio, which the first round cleared.

.. code-block:: text

   clock tree:     Partition clock: 1 delay buffer removed, top registers at 2.484 ns against 2.573 ns;
                   SRAM branch of 3 delay cells, lead 0.663 ns at placement (slow corner)
   ECO round 1:    before it +0.12 / +0.10 ns (setup / hold, sign-off's extraction); 34 cells changed,
                   13 drivers upsized, 1 capacitance buffer, 69 nets rebuilt; antennas repaired in 2 rounds
   ECO round 2:    before it +0.14 / +0.10 ns; eco_cap_buffer0 takes the loads of u_queue/_0794_/X;
                   6 cells changed, 6 nets rebuilt (as trial T2)

   SIGNOFF PASS iguazu_ttd: 31 passed; not applicable: frozen, rebuilt, record
   (signoff run signoff/iguazu_ttd.toml -j 8 --record, 10:14 to 11:54 UTC; 17 figures written to runs/signoff.csv)

   goals             die 6.5384 mm2 (at most 6.6), latency 18 (at most 20), throughput 2 (at least 2)
   setup/func        +0.151 ns slow (u_band1/sample_valid to u_beam/g_component[3].sum[19]), +2.461 ns typical,
                     +3.067 ns fast
   hold/func         +0.244 ns slow, +0.175 ns typical, +0.102 ns fast (u_regs/arm[0] to u_band0/cfg_arm)
   electrical        no pin over: worst slew u_queue/u_queue_sram_high/u_macro/B_ADDR[6] 0.460 ns (at most 0.595),
                     worst load u_band1/sample_data[30] 286.8 fF (at most 300), worst fan-out 8 (at most 8)
   clocks            clock slew 52.4 ps at typical; port-register skew 0.067 ns (clk), 0.390 ns (ring_clk) at slow
   ir                VDD 0.260%, VSS 0.305% (at most 1.5%); power 261.49 mW; wire 2,247,490 um
   drc, lvs          590 KLayout rules, no marker; lvs (47,448 instances, 21,199 nets, 686 ports), routing and
                     antenna pass
   mutants           30 of 30 caught, control 19 of 20 (survivor: u_queue '!pick' stuck at 1)
   coverage          100% of lines, 99.6% of branches (223 of 224)

Against run R20 (release 1.3) the top's setup is 8 ps better and its hold at fast 5 ps worse; its energy per clock is in Power below.

Flat timing: the partitions' reset recovery
-------------------------------------------

``make flat-timing`` (both final netlists with both levels' sign-off extraction, ``scripts/flat_timing.tcl``) fails at slow in ``func``:

.. code-block:: text

   FLAT   func  slow  setup WNS   -0.396 ns  TNS     -1.199 ns  violations      6  crossing WNS   -0.396 ns
   FLAT   func  slow  hold  WNS    0.215 ns  TNS      0.000 ns  violations      0  crossing WNS    0.313 ns
   FLAT   func  fast  setup WNS    2.943 ns                      hold WNS 0.027 ns (0.061 ns across the boundary)
   FLAT   shift slow  setup WNS   14.549 ns   shift fast setup WNS 20.965 ns; hold as in func

   recovery, u_core_reset_sync/stage[1] to u_window/bank_data[15] (and [14], [12], [13]):
     u_channel0 +0.304 ns   u_channel1 -0.396 ns   u_channel2 -0.100 ns   u_channel3 +0.305 ns

Each partition is the same layout, so the top's reset reaches ``u_channel1`` 0.70 ns and ``u_channel2`` 0.40 ns later than ``u_channel0``.
The path, traced in the flat report and in a partition session on sign-off's extraction (OpenSTA, slow corner):

- At the top the synchronizer's output (3.02 ns) passes two gates and six fan-out buffers, three of them ``sg13g2_buf_1`` and ``sg13g2_buf_2``, and reaches ``u_channel1``'s input buffer at 5.52 ns.
- The partition's budget puts ``rst_n`` 2.5 ns after the clock at its reference register (``constraints/ttd_channel.sdc``, RESET); its sign-off reads +0.272 ns on that budget. Flat timing is 0.67 ns short of that, so the top delivers ``rst_n`` to ``u_channel1`` about 3.2 ns after the partition's reference register takes the clock.
- Inside the partition the reset takes 5.16 ns from ``rst_n`` to ``u_window/bank_data[15]``, through 12 buffers that run from the north band to the south band, back to the middle band (``u_window/place7107``, 0.34 pF of wire) and south again; run R20's layout takes 1.63 ns through 4 buffers to the same register, and its worst recovery slack at sign-off was +1.614 ns against run R24's +0.272 ns. Five of the 12 (``fanout8081`` to ``fanout8087``, four of them ``sg13g2_buf_1``) were added by the last electrical repair on the final global routes (``flow/common/post_global_route.tcl``), after which no setup repair runs before the ECO rounds: the flow's global-routing report, written before that repair, read +1.53 ns on this path, and sign-off's extraction before the first ECO round -0.76 ns, which the round's upsizing brought to +0.27 ns.
- The partition's slow timing view gives the top a setup requirement of 3.457 ns at ``rst_n``. The partition's own requirement at that pin is 3.795 ns with the SDC's 5% derates and 3.463 ns without them (the same session, derates set to 1), so the view, written by ``write_timing_model`` from a session that holds the derates, carries the requirement without them; the top's sign-off therefore reads its reset paths into the partitions 0.34 ns easier than the partition does, and passes.

The corridor check fails on the same path (``make corridor-coupling``: the top's context setup -0.400 ns, plain -0.396 ns, coupling -0.004 ns); every partition instance passes it with the context (setup +0.267 to +0.270 ns, hold +0.037 ns).

Trials T3 and T4: a reset budget that the top meets
---------------------------------------------------

Each trial built the partition alone from synthesis to the end of its ECO rounds in a scratch working tree (the ``Makefile``'s thread counts), then ran sign-off's parasitics, slack, electrical, clocks, antenna and routing checks on it with its own ``--out``, and ``make flat-timing`` with run R24's final top (``TIMING_TOP_NETLIST`` and ``TIMING_TOP_SPEF`` set to run R24's sign-off files). The top was not rebuilt on the trial's views.

- T3: the partition's ``rst_n`` budget 3.5 ns in place of 2.5 ns (``constraints/ttd_channel.sdc``), the arrival that flat timing shows with 0.3 ns to spare.
- T4: T3, and a setup repair after the last electrical repair on the global routes (``flow/common/post_global_route.tcl``), so that the buffers it adds are repaired for setup before detailed routing.

.. code-block:: text

   T3   sign-off extraction before the first ECO round: setup +0.28 ns (run R24, budget 2.5 ns: -0.76 ns)
        after three rounds: recovery +0.289 ns on the 3.5 ns budget (rst_n to u_window/read_stage_valid[1]),
        setup +0.339 ns, hold +0.044 ns at fast, port-register skew 0.364 ns at slow;
        electrical FAILS: u_window/bank_data[15]/Q drives 300.6 fF (at most 300)
        flat timing with run R24's top, func at slow: setup +0.151 ns, +0.620 ns across the boundary; hold +0.252 ns
        flat timing, func at fast: hold +0.040 ns (+0.048 ns across the boundary)
   T3b  a fourth ECO round on T3: 0 cells changed; electrical fails as in T3 (300.6 fF): the round's own
        timer, on the same extraction, finds no driver over its limit
   T4   sign-off extraction before the three ECO rounds +0.28, +0.34, +0.33 ns (as T3); after them recovery
        +0.289 ns, hold +0.044 ns; electrical fails as in T3 (300.6 fF); flat timing with run R24's top passes in
        both modes at both corners (func slow setup +0.151 ns, +0.624 ns across the boundary; hold +0.039 ns at fast)

Run R24's reset path fails flat timing because the partition's budget was easier than what the top delivers; with the budget at the top's measured arrival, the partition's flow builds and repairs its reset tree to it, and the flat reset paths pass with 0.62 ns to spare on the same top.
Since runs repeat exactly at fixed thread counts, a make signoff with T3's change alone would give T3's partition, and its electrical check would fail by 0.6 fF after the third ECO round. A fourth round (T3b) does not repair it, because the ECO's own check, on sign-off's extraction, reads the net under its limit; the ECO's capacitance check needs a margin against sign-off's, which is not yet written or tried.

Release runs
------------

Run from the same working tree on run R24's build, each with its own ``--out``; the top's started once its whole run had written its records and ran beside the own checks and, later, the trials.

.. code-block:: text

   ttd_channel:  SIGNOFF PASS ttd_channel: 31 passed; not applicable: frozen, rebuilt, levels
                 (signoff run signoff/ttd_channel.toml -j 4 --release, 09:30 to 09:48 UTC; record: 18 of 18 items)
   iguazu_ttd:   SIGNOFF PASS iguazu_ttd: 32 passed; not applicable: frozen, rebuilt
                 (signoff run signoff/iguazu_ttd.toml -j 8 --release, 11:55 to 13:39 UTC)

The release runs judge sign-off's checks only; the own flat timing fails on the same layouts, so commit d931c5d is not tagged ``release-1.4``.

Hand-off views
--------------

``make handoff-views`` on run R24's build, 10:19 to 10:24 UTC, beside the top's sign-off: every view of both levels written (GDS, timing and physical netlists, SPEF and Liberty at slow, typical and fast, SDC of both modes, LEF, pin order), the merged GDS checked against the partition's (``scripts/check_merged_gds.py``: 4 instances of ``ttd_channel`` with the partition's layout). Pins: 684 at the top, 291 at the partition.
None of the six Liberty views carries power: each declares a leakage power unit and holds no ``internal_power`` or ``leakage_power`` group, since the flow's ``write_timing_model`` writes the partition's views without power and ``scripts/handoff_liberty.tcl`` writes the top's the same way.
The views are not a release's, since release 1.4 is not made.

Own checks
----------

In ``make signoff``, on the same layouts, after the top's sign-off (11:54 to 12:42 UTC, beside the top's release run); ``build/signoff_logs/summary.txt`` ends with ``FAIL`` on two steps, and ``make signoff`` exits with an error:

.. code-block:: text

   FAIL flat-timing                   PASS flat-timing-broken
   FAIL corridor-coupling             PASS corridor-coupling-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-LEVEL                 PASS targets-broken-LEVEL
   PASS partition-compare             PASS partition-compare-broken

   flat timing and corridor: above (Flat timing: the partitions' reset recovery)

   clk   top registers               2266   2.333 / 2.534 / 2.705 ns   skew 0.372 ns
         queue SRAM clock pins          4   1.644 ns                   offset -0.891 ns
         u_channel0 to 3 clock entry        0.868, 0.814, 0.818, 0.845 ns (means)
         ring SRAMs                         0.705 ns ahead of the partition's registers (0.697 ns in the
                                            partition's own report)
         u_channel0 to 3 boundary registers, against the top's registers at their ports:
                                            +0.176, +0.085, +0.084, +0.103 ns
   scan shift   partition chains of 418, 418, 418 and 417 flops; top 21 chains (the partitions' 16 and
                567, 567, 567, 565 and 277 of the top's own), 9,227 scan flops; every twin failed
   targets  partition 51.6% of its rows by the synthesized logic (386,562 um2; 57.9% with the 3,270 cells
            that the flow added); top 50.7% (290,803 um2; 62.2% with 4,164 cells); channels 10.08 um;
            1.641:1; no fill above either level's top layer; IR sums 0.395% and 0.448%

The SRAM leads with the new late-branch step: the ring SRAMs lead the partition's registers by 0.705 ns at slow (run R20: 0.766 ns; plan about 0.8 ns), since the step brings late registers in and the register mean earlier; the queue SRAMs lead the top's registers by 0.891 ns (run R20: 0.911 ns).
The partitions' boundary registers now come 0.08 to 0.18 ns after the top's registers at their ports (run R20: -0.087 to +0.055 ns); flat hold passes at both corners (+0.027 ns at fast, +0.061 ns across the boundary).

Power
-----

Sign-off's power check at typical on its workload, split by ``scripts/power_breakdown.py`` (run R20's figures from run R21's split of its layouts), in pJ a clock:

================================  ========  ========  ========
partition, by kind                R20       R24       change
================================  ========  ========  ========
SRAM reads                        144.04    71.63     −72.41
SRAM writes (as counted)          42.32     42.32     0
SRAM other                        6.47      7.17      +0.70
clock tree                        96.45     95.06     −1.39
registers                         113.95    109.12    −4.83
combinational                     147.38    148.43    +1.05
leakage                           0.05      0.05      0
total                             550.67    473.78    −76.89
total, mW                         63.331    54.489    −14.0%
================================  ========  ========  ========

================================  ========  ========  ========
top, by kind                      R20       R24       change
================================  ========  ========  ========
partitions (four)                 2,202.66  1,895.13  −307.53
queue SRAMs                       0.02      0.02      0
clock tree                        118.22    117.35    −0.87
registers                         145.92    145.95    +0.03
combinational                     117.95    115.14    −2.81
leakage                           0.05      0.04      −0.01
total                             2,584.81  2,273.63  −311.18
total, mW                         297.276   261.488   −12.0%
================================  ========  ========  ========

The top's own cells take 43.53 mW (run R20: 43.95 mW).
On the steady workload (``signoff/power_steady/LEVEL.toml``, ``--only power``, own ``--out``, 09:49 to 09:51 UTC for the partition and 10:31 to 10:32 UTC for the top) the partition takes 54.662 mW (run R21 on release 1.3's layouts: 63.444 mW, −13.8%) and the block 262.07 mW (297.615 mW, −11.9%), each partition counted at its steady figure (``power.macro_mw``, 54.662 mW, which run R24's partition gives again).
Each bank is read in 0.497 of the clocks of sign-off's workload and 0.499 of the steady one's, and written in 0.500 of them.
Counted by state, with the ring writes at their true rate, the partition takes 59.36 mW and the block 280.96 mW (4.87 mW more a partition).
The aim of 10% less power on both workloads at both levels is met.

What did not run, and what is open
----------------------------------

- Release 1.4 is not made: flat timing and the corridor check fail on the partitions' reset recovery, though both levels are SIGNOFF PASS and their release runs pass. The partition's reset budget is raised to 3.5 ns (``constraints/ttd_channel.sdc``, after trial T3) for the next build, which must run from an empty build folder with the release runs and own checks again.
- Trial T3's partition fails sign-off's electrical check by 0.6 fF on one register (``u_window/bank_data[15]``, 300.6 fF against 300 fF) after its third ECO round, and a fourth round does not repair it (T3b); the next build needs a margin in the ECO's capacitance check against sign-off's, or another remedy, and must be judged whole. Trial T4's setup repair after the last repair changed no figure that matters here, and is not kept.
- The trials rebuilt the partition only: the top was not built on their views, and no trial ran drc, lvs, power or the other sign-off checks.
- The partition's view carries its requirement at ``rst_n`` without the SDC's derates (measured on that pin alone); the other input arcs of the view were not compared with the partition's own timing, and flat timing, which passes on every other path, is the project's measure of them.
- The ring SRAMs lead the partition's registers by 0.705 ns and the queue SRAMs the top's by 0.891 ns (plan about 0.8 ns); sign-off's setup and hold at both pass.
- The power tool counts the ring writes at half their rate, the Liberty views carry no power, and a possible double count of flop clock-pin tables (up to 12.6 mW over the block) is left as counted (``runs/r21_power_breakdown.rst``).
- Three mutants survive in run R24's draws: in the partition a Farrow unit's ``sample`` and an interpolator's ``c2`` never reset, at the top ``u_queue``'s ``'!pick'`` stuck at 1; ``doc/verification.rst`` gives the reasons for these and for a fourth of earlier draws (``u_trajectory.d2`` never reset).
