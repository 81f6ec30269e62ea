R11: both levels with the fitted wire RC
========================================

Both levels were built by ``make signoff`` in a fresh checkout at commit 2b44f4c, with the flow changes that run R10's trials called for (``runs/r10_new_machine.rst``):

- each level reads a wire RC fitted to sign-off's extraction of run R10's routed database (``flow/LEVEL/layer_rc.tcl``, from ``scripts/fit_layer_rc.py``); the top's fit also takes the partition's nets;
- the partition takes no ECO round, and both levels buffer the scan ports that the chains leave bare before global routing (``flow/common/port_buffers.tcl``);
- the partition's one-corner abstract sessions read the platform's table, since the fitted file names both corners and the views are timed with the final SPEF.

A first start at commit 7ef7818, which also had 20% slew and capacitance margins and the fit over both levels in the partition, overflowed the partition's global route (188), and a second stopped in the abstract (STA-0107, no scene ``fast`` in a one-corner session); both were stopped and are not part of this run.
After the top's GDS was written, ``signoff/pending`` was brought to main's version (commit LATER) ahead of the top's sign-off; no stage input changed.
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

``make drc-deep-iguazu_ttd`` (the stand-in for the top's drc), beside the top's repeated run: 31 of its 32 tables ran; its nwell table held 19 GB after 33 minutes and was stopped, so that the top's run could keep its memory.

.. code-block:: text

   FAIL drc-deep: 2 markers in 31 reports (M2.b 2)
     M2.b in iguazu_ttd: (473.32, 1754.065) to (473.38, 1754.24), at u_channel0's north edge
     M2.b in iguazu_ttd: (3209.97, 1754.065) to (3210.345, 1754.195), at u_channel3's north edge
   note: 21 markers inside the kit's cells, not counted: M2.b 21 (RM_IHPSG13_2P_MATRIX_128x64, RM_IHPSG13_2P_COLUMN_128)

Both markers lie 0.15 to 0.32 um above a partition's north edge (y = 1,753.92 um), where a top wire meets the partition's pin; sign-off's routing check, which reads the partition's LEF, passes there. Their cause was not traced in this run.
``make drc-deep-broken-iguazu_ttd`` failed on a copy of run R10's GDS with two Metal1 shapes 0.1 um apart, with exactly that one marker (M1.b), as it must.
On run R10's GDS the same stand-in found the marker at u_channel0 and not the one at u_channel3; its nwell and angle tables were stopped there.
