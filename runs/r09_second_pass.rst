R09: second pass from a clean build
===================================

Both levels were built again from an empty build folder in a fresh checkout, by the Makefile's own targets, with the flow changes below.
Threads: four up to the clock tree, eight for routing, finish and the ECO round (``NUM_CORES``, ``ROUTE_THREADS``).

Flow changes since run R08
--------------------------

- Both levels: a clock buffer every 200 um (``CTS_BUF_DISTANCE``), where the partition had 100.
- Partition: the SRAMs' early branch aims 0.3 ns further ahead (``MACRO_CLOCK_LEAD_MARGIN``), since run R07's extracted lead fell 0.3 ns short of its estimate.
- Top: after the tree, ``flow/common/partition_clock.tcl`` removes buffers from the register tree's delay chain until the top's registers meet the partitions' clock arrival, less run R08's margin between estimates and extraction (0.65 ns).
- Top: the scan ports that the chains left bare get buffers before global routing (``flow/iguazu_ttd/port_buffers.tcl``); the top takes no ECO round (the trials below).
- ECO: clock buffers are placed by pin shapes; the incremental global route reads the level's own layer capacity; antenna repair allows the incremental route's congestion.

How it ran
----------

A fresh checkout with an empty ``build/`` ran ``make abstract-ttd_channel`` at commit bf69bcf.
Commits f19426f and 2b565c1 (``flow/common/eco.tcl``) were pulled before the partition's ECO round began, and 9590418 (the top's settings) before ``make signoff`` started; e81dc41 (the ``make signoff`` target itself) was pulled while the top was being routed.
None of these touches an input of a stage that had already run, so a clean ``make`` at the last commit builds the same databases at the same thread counts.

``make signoff`` first ran the partition's sign-off beside the top's build; that step stopped at once, because both makes wrote the same scratch checksum of the partition's stages (fixed in e81dc41).
The partition's sign-off was then run by its own target, ``make signoff-ttd_channel SIGNOFF_JOBS=6``, beside the top's build; the rest of ``make signoff`` ran on.

Partition
---------

.. code-block:: text

   clock tree:     240 hold buffers after the tree; SRAM branch of 0 delay cells, lead 0.832 ns estimated
                   (the branch alone is that long, so the margin could not be used)
   global route:   0 overflow; setup +0.003 ns after repair, 42 hold buffers
   detailed route: 0 violations after 9 iterations, no antenna violation; 33 minutes 26 seconds
   ECO round:      on sign-off's extraction of the routed database it read setup +0.06 ns, hold +0.05 ns;
                   4 port buffers, 17 clock buffers for far loads (slews of 0.17 to 0.50 ns at slow),
                   1 cell resized for setup, 28 hold buffers; 54 nets rebuilt, routed clean

``make signoff-ttd_channel`` (``signoff run signoff/ttd_channel.toml -j 6 --record``), a whole run, 2,668 s:

.. code-block:: text

   SIGNOFF FAIL ttd_channel (not signed off): 25 passed; failed: antenna, clocks; open: slack, electrical

   PASS  drc, lvs, ir (0.072% on VDD, 0.061% on VSS), power (62.2 mW), routing, gatesim, mutants, faults, rtl, equiv, ...
   FAIL  antenna      nothing fails under the pending row ttd_channel:antenna: remove the row
   FAIL  clocks       port_skew/func/slow: 0.668 ns (at most 0.5), u_read_address/read_address[7] at 2.509 ns, mean 1.841 ns;
                      37 of 1,666 port registers over; typical 0.531 ns
   OPEN  electrical   slew/slow: 38 pins over, worst u_read_address/read_address[7]/D 3.915 ns (at most 2.507);
                      capacitance/slow: 1 pin, u_read_address/_348_/X 308.2 fF
   OPEN  slack        setup/func/slow: -0.554 ns, u_trajectory/delay[31] to u_read_address/read_address[7]/D, 22 endpoints
                      hold/func/fast: -0.070 ns, u_read_address/tap_valid[3] to u_window/read_stage_valid[3], 4 endpoints
                      hold/func/typical: -0.047 ns, same path

The antenna miss of run R07 is gone, so its pending row is removed; the clock-skew miss is new and has a row now.
All the partition's remaining misses sit on the read-address registers beside bank 0, at the partition's south edge (y = 23 um).
Their data comes from the trajectory in the middle band over about 1,400 um of wire (slew 3.9 ns at slow), and their clock over 1,070 um of wire from a tree buffer at y = 1,096 um, which the ECO re-drives with a clock buffer beside them: they are clocked 0.67 ns after the mean.
The ECO's own reading before its round (+0.06 ns, +0.05 ns) was better than sign-off's after it; its clock buffers for far loads may have added the hold misses, which this run did not isolate.

The whole run was started again on the same layout with the pending list brought up to date (``signoff run signoff/ttd_channel.toml -j 4 --record --out build/signoff_rerun/ttd_channel``, beside the top's sign-off):

.. code-block:: text

   SIGNOFF OPEN ttd_channel (not signed off): 26 passed; open: slack, clocks, electrical

Its figures are the ones above and are in ``runs/signoff.csv``.

Top
---

.. code-block:: text

   clock tree:     delay chain trimmed by 10 buffers: registers 2.691 ns against a target of 2.748 ns (estimated;
                   partition pin 1.236 ns + view's insertion 2.162 ns - margin 0.650 ns); 191 hold buffers
                   queue SRAM branch: 4 delay cells, lead 0.872 ns estimated; setup +0.004 ns after the tree's repair
   port buffers:   7 before global routing (scan_in[17] to [20], scan_out[16], [19], [20]); 1,160 partition diodes
   global route:   0 overflow; setup -0.055 ns after repair
   detailed route: 0 violations after 14 iterations; 3 antenna nets, 7 diodes, then none; 41 minutes 33 seconds
   flow's final report: setup -0.86 ns, 24 endpoints; 41 slew, 110 capacitance and 8 fanout violations

``make signoff`` then ran ``signoff run signoff/iguazu_ttd.toml -j 8 --record``, a whole run, started at 00:33:

.. code-block:: text

   PASS  lock, design, size, bench, structure, placement, parasitics, equiv, corners, crossings, antenna, coverage,
         grid, exceptions, clocks, constrained, sdc, gatesim, macros, power, routing, rtl (6,352 s), mutants, ir (6,444 s)
   OPEN  electrical   slew/slow: 102 pins over, worst u_band1/cfg_arm/D 3.303 ns; capacitance/slow: 173 pins over,
                      worst u_band3/sample_data[14]/Q 445.6 fF (110 at typical, 32 at fast)
   OPEN  slack        setup/func/slow: -1.387 ns, u_band0/sample_valid to u_beam/g_component[3].sum[19], 69 endpoints
                      hold/func/slow: -0.026 ns, u_channel3/smp_out_valid to u_band3/sample_valid, 1 endpoint
   ERROR lvs          11 of 12 items passed; inside/ttd_channel: nothing shows that this macro is clean: give its SPICE
                      as netlist, or give its gds and sign that off first
   ir                 VDD 0.08% (1.00 mV), VSS 0.08% (1.02 mV), ideal supplies at the TopMetal1 pins

Every port is buffered (no port-buffer miss) and fast-corner hold passes.
Its drc step started four KLayout decks side by side, each at about 36 GB of address space; memory and swap in use reached about 132 GB, and the 30 GB of swap added at 00:28 and 12 GB more at 02:42 kept the run alive (a first attempt at the last swap file filled the disk for a moment).
At landing (about 3 hours in) drc, faults, levels and record had no result yet: drc was still in its extra decks, with its main deck not started; this run has no verdict, and the own checks that follow it in ``make signoff`` (``targets-iguazu_ttd`` among them, which reads the top's finished report) had not run from it.


Own checks
----------

The targets of ``make signoff``'s own-check steps, each run by its own make target beside the top's sign-off (the ``make signoff`` loop reaches them only after the top's run):

.. code-block:: text

   FAIL flat-timing (707 s)             PASS flat-timing-broken            PASS clock-report-ttd_channel
   PASS clock-report-iguazu_ttd         PASS clock-report-broken           PASS scan-shift-ttd_channel, -iguazu_ttd
   PASS scan-shift-broken-LEVEL         PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   PASS targets-ttd_channel             PASS targets-broken-ttd_channel
   FAIL targets-broken-iguazu_ttd       (the check stopped on the routed top: no dbWireShapeItr in the
                                         Python binding; fixed in e0b7e9d, then the twin failed as it must)

``make flat-timing`` (both final netlists, each partition instance with the partition's extraction):

.. code-block:: text

   FLAT   func  slow  setup WNS   -1.692 ns  TNS   -116.719 ns  violations    316  crossing WNS   -0.138 ns
   FLAT   func  slow  hold  WNS   -0.036 ns  TNS     -0.407 ns  violations     16  crossing WNS    0.073 ns
   FLAT   func  fast  setup WNS    3.220 ns  TNS      0.000 ns  violations      0  crossing WNS    3.220 ns
   FLAT   func  fast  hold  WNS   -0.118 ns  TNS     -1.990 ns  violations     24  crossing WNS    0.011 ns
   FLAT   shift slow  setup WNS   17.383 ns  TNS      0.000 ns  violations      0
   FLAT   shift fast  setup WNS   22.052 ns  TNS      0.000 ns  violations      0

Against run R08 (-0.589 and -0.279 ns), flat hold improved by the top's trimmed delay chain.

``make clock-report-LEVEL``, slow corner, ``func``:

.. code-block:: text

   partition registers           1666   1.662 / 1.959 / 2.653 ns   skew 0.991 ns
   partition SRAM clock pins        8   1.138 ns                   offset -0.820 ns
   partition boundary registers   279   1.997 ns
   top registers                 2194   2.712 / 2.856 / 2.917 ns   skew 0.204 ns
   queue SRAM clock pins            4   1.867 ns                   offset -0.990 ns
   u_channel0 boundary registers  279   2.839 ns                   offset -0.017 ns (against the top's registers at its ports)
   u_channel1 boundary registers  279   2.698 ns                   offset -0.158 ns
   u_channel2 boundary registers  279   2.725 ns                   offset -0.128 ns
   u_channel3 boundary registers  279   2.836 ns                   offset -0.010 ns

The partition's register skew rose from 0.754 ns (run R07) to 0.991 ns: its latest registers are the read-address registers beside bank 0 (above).

Scan shift: every chain of both final netlists passes (4 in the partition, 21 at the top), and both four-state runs pass; each twin fails.
``make targets-ttd_channel``: utilization 50.4% of the free rows by the synthesized logic (52% within 5 points), PASS.

Trials on run R08's layout
--------------------------

These ran beside the build, on copies of run R08's top database, to decide the top's settings; none of them is part of the second pass.

Top ECO round (``flow/common/eco.tcl`` on R08's filled database, timed with sign-off's extraction of it):

.. code-block:: text

   repair_design: 103 slew, 16 fanout, 175 capacitance violations; 83 cells resized, 138 buffers in 237 nets
   port buffers 6, clock buffers 3, setup repair -1.55 -> -0.47 ns (estimate), 20 hold buffers
   first trial:  incremental global route ended congested (10 iterations); detailed route 0 violations;
                 75 antenna violations, and the detailed route after antenna repair stopped: DRT-0352 (guides congested)
   second trial: 50 congestion iterations, still congested (stopped)
   third trial:  antenna repair with -allow_congestion: 89 nets, 137 diodes, detailed route 0 violations, 8 antenna pins left
   sign-off (parasitics, electrical, slack only) on the third trial's database:
                 setup -4.886 ns, u_time_base/applied_gain[3] to u_beam/g_component[0].partial_low[23] (123 endpoints)
                 hold +0.035 ns; 53 slew pins (worst 3.97 ns), 69 capacitance pins (worst fanout4356/X 605 fF)

The round fixed hold and half the electrical misses, but repair_design's new buffers on the beam unit's gain and sum nets, whose loads lie along 2.7 mm of the band, drove up to 605 fF of routed wire, and setup fell from -1.55 to -4.89 ns.
The top keeps no ECO round; its bare scan ports are buffered before global routing instead.

Beam unit region (``beam_region.tcl``, not committed): the beam unit's 11,877 cells held to a region 1,340 um wide under the ``beam_out`` pins, below the queue macros and between them.
In run R08 its cells lay between x = 452 and 3,155 um (10th to 90th percentile).

.. code-block:: text

                              R08 (no region)      region
   setup after placement      -0.010 ns            +0.047 ns (3 cells resized, against 157 and 68 buffers)
   setup after the tree       +0.004 ns            -0.201 ns (1 endpoint)
   global route               4 extra iterations,  18 extra iterations and still overflowing after 15 minutes (stopped)
                              0 overflow

The region shortens the beam unit's paths but crowds the band's centre, whose horizontal layers (Metal3 and Metal5) already carry the buses; a region that the band can route needs more room than one session's trials gave.
