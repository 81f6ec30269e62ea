R26: the ring slave's framing through a ring reset, both levels laid out again
==============================================================================

Run R26 built commit 143a5eb with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a working tree whose build folder began empty.
The partition was built first with ``make abstract-ttd_channel`` from 00:35 UTC, and ``make signoff`` started at 02:05 UTC once its views were written.
Commit 143a5eb changes, against run R25's build (commit 8b3c614):

- the ring slave takes a byte as a B0 only after a cycle with ``ring_in_frame`` low, seen through a ring reset by a flop without reset (``frame_before``), and a ring reset leaves the input position at 8 (``rtl/ttd_ring_slave.sv``, BYTE POSITIONS);
- the testbench files and the case generator's flags are the locked set with frames sent through a ring reset, and the held-read run gains three such frames, each followed by a read of GAIN (``tests/cases/generate_holds.py``);
- the partition's clock port drives one ``sg13g2_buf_16`` after the tree, 8 um inside the port (``flow/common/clock_port_buffer.tcl``);
- the partition's sign-off holds ``rst_n`` to the 3.5 ns budget of its SDC (``signoff/ttd_channel.toml``);
- ``make signoff`` runs the top's floorplan check on its final layout, with a twin that moves ``beam_out_valid`` to the south edge;
- the ECO rounds size the reset tree again on sign-off's extraction (commit 820583c, first built here).

Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs, as in runs R16 to R25.

A frame taken up from its middle after a ring reset
---------------------------------------------------

The ring reset set the slave's input position to 0, and the slave took any byte with ``ring_in_frame`` high at position 0 as a B0.
A frame that was on the line when the reset ended therefore had one of its later bytes read as a B0.
The held-read run now sends three frames through a ring reset: an eight-byte frame for another slave (hop count 5) whose B0 is taken at the last edge in reset, and two long frames begun in reset whose bytes from the release on (from byte 4 and from byte 8) read 00 00 0C C9 00 00 00 5A, a write of 0x000000C9 to GAIN for a slave that takes byte k as its B0.
GAIN holds 0x1234 before each, and a read of GAIN follows each.
With the slave of run R25 (commit 4ed052b) in scratch copies of the working tree:

.. code-block:: text

   all three frames   BENCH FAIL: ring: frame 63 sent ...000c0100 returned ...01000000c90c01ff,
                      expected ...01000012340c01ff                      (GAIN read as 0x000000C9)
   frames 2 and 3     BENCH FAIL: ring: byte of a frame through a ring reset 00 forwarded as ff
   frame 3 alone      BENCH FAIL: ring: byte of a frame through a ring reset 00 forwarded as ff

With the mended slave all twelve runs pass (``signoff run signoff/iguazu_ttd.toml --only bench``, 16 of 16 items), and the top's mutants and coverage pass (30 of 30 caught, control 19 of 20, the known ``!pick`` survivor in ``ttd_queue``).

The partition's clock port
--------------------------

In run R25 the partition's clock port drove two of its tree's buffers directly, so in the flat design the last common pin of two clock paths inside a partition was the top's buffer that drives the port.
The top's net to ``u_channel0`` and ``u_channel1`` ran 2.8 mm, and the derates on the 0.5 ns of wire after that buffer, counted once early and once late, cost 54 ps of hold inside ``u_channel0`` (flat -0.013 ns).
The port now drives one buffer, placed just inside it, which drives the three loads that the port drove; the top's wire then lies before every partition path's last common pin, and the common-path credit returns its derates.

.. code-block:: text

   Clock port buffer: sg13g2_buf_16 at (399.36, 1703.50) drives 3 loads of clk

Partition
---------

Built whole from 00:35 to 02:05 UTC (views written one corner a session), signed off from 02:05 to 02:47 UTC beside the top's build.

.. code-block:: text

   Reset drive  295 buffers in the tree, slowest edge 1.424 ns before sizing, 0.299 ns after two rounds
   clock tree   4 fan-out buffers, 4 reach repeaters; SRAM lead 0.789 ns at slow (placement estimate)
   after CTS    setup repair -0.319 -> +0.001 ns (6 buffers, 7 resized), hold repair from -0.250 ns
   global route Clock clk slack -0.056 ns (flow's figure)
   detailed route 0 violations
   ECO round 1  before it setup -0.02 / hold +0.03 ns (sign-off's extraction); 49 cells changed, 21 upsized
   ECO round 2  before it +0.22 / +0.05 ns; 4 cells changed
   ECO round 3  before it +0.22 / +0.05 ns; 0 cells changed: the rounds end

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   (16 figures written to runs/signoff.csv)
   recovery/func/slow  +1.993 ns (rst_n to u_window/bank_data[24], on the 3.5 ns budget; run R25 +0.540 ns)
   setup/func/slow     +0.223 ns (u_window/bank_data[4] to u_interpolator ... c2[19]; run R25 +0.243 ns)
   hold/func/fast      +0.045 ns (u_read_address/read_address[32] to u_bank3 B_ADDR[5]; run R25 +0.041 ns)
   clocks              port-register skew 0.350 ns at slow (at most 0.5; mean arrival 1.735 ns),
                       0.189 ns typical, 0.149 ns fast; clock slew 122.4 ps at typical
   electrical          worst slew u_bank2/u_macro/A_DIN[18] 0.589 ns (at most 0.595), worst load
                       u_read_address/place5841/X 287.8 fF (at most 300), fan-out 8 (at most 8)
   ir                  VDD 0.139%, VSS 0.143% (at most 1.5%)
   drc                 862 KLayout rules, no marker; lvs, routing (0 violations) and antenna pass
   mutants             28 of 30 caught (3 others proved equivalent), control 20 of 20
   coverage            100% of lines (231), 100% of branches (97)
   power               54.661 mW (run R25: 54.608 mW)
   goals               die 1,380,831 um2 (at most 1,395,000)

Top
---

Built whole on the partition's views from 02:05 to 04:00 UTC, signed off from 04:00 to 07:00 UTC (two starts).

.. code-block:: text

   Reset drive  344 buffers in the tree, slowest edge 1.307 ns before sizing, 0.298 ns after three rounds
   clock tree   Partition clock: top registers 2.572 ns, partition pin 0.896 ns + insertion 1.942 ns
                - margin 0.250 ns = 2.588 ns; 0 delay buffers removed
   placement    1,160 antenna diodes at the partitions' pins, 2,260 at gates more than 150 um from their drivers
   global route 2,474,488 um; 9 hold buffers at global route (run R25: 217); last repair 3 buffers
   detailed route 2,114,414 um, 0 violations after 25 iterations (one worker took 16 minutes in the
                fifth, 02:45 to 03:01 UTC)
   ECO round 1  before it +0.30 / +0.12 ns (sign-off's extraction); 6 pins up to 0.33 pF over the
                300 fF limit; reset tree sized again (28 buffers, slowest edge 0.648 -> 0.298 ns);
                42 cells changed, 6 upsized, 3 capacitance buffers; 9 antenna nets, two repair rounds
   ECO round 2  before it +0.28 / +0.12 ns; 7 cells changed (6 reset buffers)
   ECO round 3  before it +0.29 / +0.12 ns; 0 cells changed: the rounds end

The top's sign-off (``signoff run signoff/iguazu_ttd.toml -j 8 --record``) ran twice on the same layouts:

- The first start, from ``make signoff`` at commit 143a5eb (04:00 UTC), had passed 22 checks by 04:24 UTC and failed gatesim, 0 of 24 items. Every run from the random start with seed 1 stopped at 5 ns on the partition RTL's held-word assertion (``rtl/ttd_channel.sv``, HELD WORDS) in ``u_channel0``, before any reset had acted: from a random start the partition's registers take the reset only at the first clock edge, as a level. The other three starts of each run passed. The assertion now waits for ``rst_n`` (commit 1030ec6); gatesim alone on run R26's netlists with that change passed 24 of 24 items in a scratch copy (04:26 to 04:27 UTC), and the first start was stopped at 04:35 UTC.
- The second start, at commit 1030ec6, ran from 04:35 to 07:00 UTC. From 05:00 to about 06:55 UTC its process (48 GB resident, 23 GB of swap in use) ran one thread in KLayout's polygon merge (``db::AsIfFlatRegion::merge_polygons_to``, read with gdb) before routing, ir, mutants, lvs and drc ended within minutes of each other.

.. code-block:: text

   SIGNOFF FAIL iguazu_ttd (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, record
   (17 figures written to runs/signoff.csv)
   levels    ttd_channel: build/signoff/ttd_channel/report.json says PASS, but changed since: rtl/ttd_channel.sv
   setup     func slow +0.285 ns on the partition's views; hold fast +0.116, typical +0.193, slow +0.260 ns
   electrical  worst slew u_queue/u_queue_sram_high/u_macro/A_DIN[24] 0.581 ns (at most 0.595), worst load
             u_ring/ring_out_data[1]/Q 287.2 fF (at most 300), fan-out 8 (at most 8)
   clocks    clock slew 80.5 ps at typical; port-register skew 0.043 ns (clk), 0.098 ns (ring_clk)
   ir        VDD 0.228%, VSS 0.273% (at most 1.5%)
   drc       590 KLayout rules, no marker; lvs, routing and antenna pass
   gatesim   24 of 24; faults 7 of 7; goals: die 6,538,400 um2 (at most 6.6 mm2), latency 18, 2 samples a clock
   power     261.67 mW (run R20: 297.28 mW, -12.0%)

``levels`` fails because the partition's sign-off ran at 143a5eb, before commit 1030ec6 changed ``rtl/ttd_channel.sv``; its function checks at 1030ec6 pass, its layout checks were not run again, and the miss stands in ``signoff/pending``.

Flat timing and the other own checks
------------------------------------

The own checks ran by hand beside the top's sign-off (the ``Makefile``'s targets, one at a time), since the top's sign-off was started again (below); ``make signoff``'s own loop did not run.

.. code-block:: text

   FLAT   func  slow  setup WNS    0.223 ns  TNS      0.000 ns  violations      0  crossing WNS    1.915 ns
   FLAT   func  slow  hold  WNS    0.136 ns  TNS      0.000 ns  violations      0  crossing WNS    0.294 ns
   FLAT   func  fast  setup WNS    3.057 ns  TNS      0.000 ns  violations      0  crossing WNS    3.277 ns
   FLAT   func  fast  hold  WNS    0.045 ns  TNS      0.000 ns  violations      0  crossing WNS    0.074 ns
   FLAT   shift slow  setup WNS   17.156 ns   shift fast setup 21.925 ns; hold as in func

Run R25's two misses are gone.
The reset's recovery into the partitions, ``u_core_reset_sync/stage[1]`` to ``u_channel3/u_window/bank_data[24]``, has 2.283 ns to spare at slow (run R25: -0.222 ns into ``u_channel1``).
The worst hold path at fast is the partition's own, ``u_channel0/u_read_address/read_address[32]`` to ``u_channel0/u_bank3`` at +0.045 ns, the figure of the partition's own sign-off (run R25: -0.013 ns flat against +0.041 ns alone).
The top's net to ``u_channel0``'s clock pin is still the longest (clock entry 0.788 ns at slow against 0.717 to 0.738 ns for the others), and that partition's boundary registers sit 0.180 ns after the top's registers at its ports (the others 0.008 to 0.074 ns).

.. code-block:: text

   partition-compare, -broken        PASS; the twin fails on its planted tap        03:36 to 03:37 UTC
   clock-report-ttd_channel          PASS; ring SRAMs 0.724 ns ahead (mean)         03:37 to 03:39
   scan-shift, four-state (partition) PASS, twins fail                              03:39 to 03:40
   targets-ttd_channel, -broken      PASS (51.6% of the rows); the twin fails       03:40
   check-floorplan-final-iguazu_ttd  FAIL at 04:04: scan tracing stopped at delay cells
                                     (163 of 2,544 flops); PASS after commit 0658293
   check-floorplan-final-broken      PASS: FAIL pin sides, beam_out_valid on south  04:04 to 04:05
   flat-timing, -broken              PASS; the twins fail                           04:05 to 04:16
   clock-report-iguazu_ttd, -broken  PASS; queue SRAMs 0.974 ns ahead               04:16 to 04:23
   scan-shift, four-state (top)      PASS, twins fail                               04:23 to 04:31
   corridor-coupling, -broken        PASS (top hold -1 ps, no other change); twin fails  04:59 to 05:22
   targets-iguazu_ttd, -broken       PASS (50.5% of the rows, drop sums 0.367% and 0.416%); twin fails  07:02

The first corridor-coupling run (04:31 UTC) overlapped the top's second sign-off start, which empties its folder and had written the extraction again by 04:38 UTC, so it ran once more afterwards; both runs read the same figures.

Not run
-------

- ``make signoff``'s own loop: stopped with the top's first sign-off start at 04:35 UTC; its own checks ran by hand (above), so ``build/signoff_logs/summary.txt`` lists only the partition's views, its sign-off and the top's build.
- The partition's whole sign-off again at commit 1030ec6, which the top's ``levels`` needs.
- The partition's whole sign-off at commit 1030ec6: only its function checks ran there (lock, design, structure, equiv, bench, coverage, rtl, gatesim, mutants, own ``--out``, all passing); its layout checks stand from the run at 143a5eb, whose netlist, layout and extraction are the same.
- Release runs of either level, the steady-workload power runs and ``make handoff-views``.
