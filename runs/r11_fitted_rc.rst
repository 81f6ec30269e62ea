R11: both levels with the fitted wire RC
========================================

Both levels were built by ``make signoff`` in a fresh checkout at commit 2b44f4c, with the flow changes that run R10's trials called for (``runs/r10_new_machine.rst``):

- each level reads a wire RC fitted to sign-off's extraction of run R10's routed database (``flow/LEVEL/layer_rc.tcl``, from ``scripts/fit_layer_rc.py``); the top's fit also takes the partition's nets;
- the partition takes no ECO round, and both levels buffer the scan ports that the chains leave bare before global routing (``flow/common/port_buffers.tcl``);
- the partition's one-corner abstract sessions read the platform's table, since the fitted file names both corners and the views are timed with the final SPEF.

A first start at commit 7ef7818, which also had 20% slew and capacitance margins and the fit over both levels in the partition, overflowed the partition's global route (188), and a second stopped in the abstract (STA-0107, no scene ``fast`` in a one-corner session); both were stopped and are not part of this run.
Before the top's sign-off began, ``signoff/pending`` was brought to main's version (commit de58992, the partition's rows of its first run and the top's rows); no stage input changed.
Threads: four up to the clock tree, eight for routing and finish.

Partition
---------

.. code-block:: text

   clock tree:     172 hold buffers; SRAM branch of 0 delay cells, lead 0.823 ns estimated
   global route:   0 overflow (3 port buffers first); setup -0.02 ns estimated after repair, 12 hold buffers
   detailed route: 0 violations; 2 antenna violations left after the flow's repair rounds; 23 min 56 s

The first whole run, ``make signoff``'s own (``signoff run signoff/ttd_channel.toml -j 8 --record``):

.. code-block:: text

   SIGNOFF FAIL ttd_channel (not signed off)
   FAIL  antenna      u_window/bank_data[30] on Metal2, ratio 403.25; bank_data[93], 387.11 (at most 200)
   FAIL  slack        nothing fails under the pending row ttd_channel:slack: remove the row
   OPEN  electrical   slew/slow: 6 pins over, worst u_bank0/u_macro/A_ADDR[7] 0.626 ns (at most 0.595);
                      capacitance/slow: 1 pin, u_read_address/place4873/X 309 fF
   OPEN  clocks       slew/typical: 214.7 ps (at most 150) at input_word[1]/CLK, 2 of 1,666 pins over

Against run R10 the partition's slack misses are gone, and with them the port-skew miss of the read-address registers beside bank 0.

The pending list was then brought up to date (the slack row removed, an antenna row added) and the whole run repeated on the same layout, in the same folder (``signoff run signoff/ttd_channel.toml -j 6 --record``), beside the top's build:

.. code-block:: text

   SIGNOFF OPEN ttd_channel (not signed off): 26 passed; open: antenna, clocks, electrical

   setup/func/slow   +0.400 ns     hold/func/fast   +0.023 ns
   port_skew/slow     0.413 ns (at most 0.5), input_word[40] at 2.226 ns against a mean of 1.813 ns
   ir                 VDD 0.072%, VSS 0.089%; drc (extra rules included), lvs, routing pass; power 61.8 mW

Top
---

.. code-block:: text

   clock tree:     delay chain trimmed by 9 buffers: registers 2.615 ns against 2.619 ns (partition pin 1.347 ns
                   + view's insertion 1.922 ns - margin 0.650 ns); 449 hold buffers; queue SRAM branch of
                   3 delay cells, lead 0.821 ns estimated
   global route:   6 port buffers and 1,160 partition diodes first; 0 overflow; setup -0.29 ns estimated after repair
   detailed route: 0 violations; antenna repair 54, 17, then 5 violations, none left at sign-off; 19 min 2 s

``make signoff``'s own run of the top (``signoff run signoff/iguazu_ttd.toml -j 8 --record``), 48 minutes:

.. code-block:: text

   SIGNOFF FAIL iguazu_ttd (not signed off): 26 passed; failed: lvs; open: drc, slack, electrical, levels

   ERROR lvs          inside/ttd_channel: nothing shows that this macro is clean (11 of 12 items passed)
   OPEN  drc          klayout exited with -9: its three runs were stopped by hand at 16, 16 and 1 GB, 48 minutes in,
                      once the lvs miss had decided the verdict
   OPEN  slack        setup/func/slow -0.328 ns, u_time_base/applied_gain[2] to u_beam/g_component[0].partial_low[23],
                      7 endpoints, -1.173 ns in all; hold passes (+0.053 ns)
   OPEN  electrical   slew/slow: 15 pins over, worst u_beam/_20470_/A 2.854 ns; capacitance/slow: 43 pins over,
                      worst u_thru_stage1/data_out[88] 345.3 fF; typical 7, fast none
   OPEN  levels       ttd_channel: no run of its own has judged this GDS
   PASS  faults       7 of 7 (run R10's failed for want of disk)
   ir                 VDD 0.078%, VSS 0.100%; power 40.6 mW

The lvs and levels misses have one cause: the partition's second run emptied its folder while the top's run read it, so at that moment no report showed the partition's GDS judged.
The top's whole run was therefore repeated on the same layout once the partition's report stood (``--out build/signoff_rerun/iguazu_ttd``).

Own checks
----------

``make signoff``'s own-check steps ran after the top's first run, on the final layouts of both levels (``build/signoff_logs/summary.txt``):

.. code-block:: text

   FAIL flat-timing                   PASS flat-timing-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   FAIL targets-ttd_channel           PASS targets-broken-ttd_channel
   FAIL targets-iguazu_ttd            PASS targets-broken-iguazu_ttd

``make flat-timing`` (both final netlists, each partition instance with the partition's extraction):

.. code-block:: text

   FLAT   func  slow  setup WNS   -0.537 ns  TNS     -8.343 ns  violations     47  crossing WNS   -0.341 ns
   FLAT   func  slow  hold  WNS    0.165 ns  TNS      0.000 ns  violations      0  crossing WNS    0.247 ns
   FLAT   func  fast  setup WNS    3.129 ns  TNS      0.000 ns  violations      0  crossing WNS    3.129 ns
   FLAT   func  fast  hold  WNS   -0.013 ns  TNS     -0.068 ns  violations     12  crossing WNS   -0.006 ns
   FLAT   shift slow  setup WNS   17.539 ns  TNS      0.000 ns  violations      0
   FLAT   shift fast  setup WNS   22.104 ns  TNS      0.000 ns  violations      0

``make clock-report-LEVEL``, slow corner, ``func``:

.. code-block:: text

   partition registers           1666   1.659 / 1.929 / 2.359 ns   skew 0.700 ns
   partition SRAM clock pins        8   1.192 ns                   offset -0.737 ns
   top registers                 2194   2.471 / 2.650 / 2.728 ns   skew 0.257 ns
   queue SRAM clock pins            4   1.736 ns                   offset -0.915 ns
   u_channel0 to 3 boundary registers, against the top's registers at their ports: +0.166, +0.044, +0.026, +0.113 ns

``make targets-LEVEL``: the partition's utilization is 50.4% (52% within 5 points), and both levels fail on fill above their top layer: 13,433 shapes on TopMetal1 and 13,392 on TopMetal2 in the partition, 67,077 on TopMetal2 at the top.
The fill check is new in this run: it was added when the fill was found in the layout, and it fails on this run's layouts.
The top's check also fails on utilization (30.5% of the band against 50%) and passes on the partitions, channels (20.16 um, empty), aspect ratio (1.601:1) and the IR split (VDD 0.072% + 0.078% = 0.150%, VSS 0.089% + 0.100% = 0.189%, at most 3%).
This is the first run of the IR split on a finished top report.

The top's whole run repeated on the same layout once the partition's report stood (``signoff run signoff/iguazu_ttd.toml -j 8 --record --out build/signoff_rerun/iguazu_ttd``), 68 minutes:

.. code-block:: text

   SIGNOFF OPEN iguazu_ttd (not signed off): 27 passed; open: drc, slack, electrical, levels

   PASS  lvs          11 of 11; ttd_channel a black box, passed in build/signoff/ttd_channel/report.json
   OPEN  drc          rule/M2.b: 2 markers, at (473.35, 1754.15) and (3210.24, 1754.13) in iguazu_ttd
   OPEN  levels       ttd_channel: build/signoff/ttd_channel/report.json says OPEN
   PASS  faults       7 of 7
   slack, electrical  as in the first run

With the partition trusted, drc read it as a black box and took under a minute; in run R10 it had flattened the partitions, which outgrew memory and swap.
The pending row for drc, which had put that down to sign-off itself (a ``tool:`` row), now lists the two markers.
Both lie 0.15 to 0.32 um above a partition's north edge (y = 1,753.92 um), where a top wire meets the partition's pin; sign-off's routing check, which reads the partition's LEF, passes there.
Their cause was not traced in this run.

Beside the repeated run, the kit's DRC runner in deep mode was tried on the top's GDS as a stand-in while drc looked unable to finish: it found the same two M2.b markers (and 21 inside the kit's SRAM cells).
Once sign-off's drc had finished, the stand-in was removed again, since it repeats a sign-off check.

After the run
-------------

Found on this run's layouts and fixed in the flow since, not yet built: the flow's fill covers every metal, so it drew fill on TopMetal1 and TopMetal2 in the partition and on TopMetal2 at the top.
Each level's fill now takes only its own layers (commit 1904256), and the target check fails on fill above a level's top layer (commit b4cca97).

Open: the top's setup (-0.33 ns) and electrical misses, the partition's antenna, electrical and clock-slew misses, flat hold at the fast corner (-0.013 ns), the two M2.b markers, and the fill above.
