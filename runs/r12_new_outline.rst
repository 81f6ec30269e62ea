R12: the new outline
====================

Run R12 redrew the outline from the measured logic: the partition at 52% of its free area and the top's own logic at 50%, the die about 1.6:1, within the specification's die-area limits (1,395,000 um2 for the partition, 6.6 mm2 for the top).
It also built, for the first time, the fill limited to each level's layers, the beam unit's own copy of the applied gain, the partition's abstract with the pads that reach past its outline, and an ECO stage at both levels.
Every trial below was judged at placement or global route on the level's own flow; the top's trials read an abstract of the partition's floorplan of the same outline and run R11's partition timing views.
Threads: four up to the clock tree, eight for routing and finish.

Partition
---------

The first outline was 787.2 x 1,753.92 um (1,640 sites by 464 rows), with 50.4 um strips beside the banks.
Placement gave 51.9% of 749,333 um2 by the synthesized logic (389,211 um2).

.. code-block:: text

   global route, platform share of Metal2 (half held back):
   Metal2   94515   57706   61.05%   1 /  2 / 1265
   Metal4  156411   34515   22.07%   0 /  2 /  787
   Total                              2 /  5 / 2061

1,566 of the overflows lay over banks 2 and 3, where the router had run out of strip and crossed the macros; 264 nets cross that pair at the clock tree (239 in run R11).
A regional setting that kept the bands at half and gave the strips 80% made the router read 14.7 million Metal2 resources, 74 times the layer's, and was dropped.
Giving all of Metal2 80% to global routing removed the overflow (0, setup -0.037 ns after repair), but detailed routing started from 11,258 violations (7,299 in run R11) and laid 24% more Metal2.
Sign-off after one ECO round read setup at -0.761 ns (37 endpoints, ``u_window/bank_data[19]`` into the Farrow units), 12 SRAM inputs at up to 0.694 ns against their 0.595 ns limit, and 2 antenna faults.
The ECO's extraction of the routed database showed the cause: before the round, setup stood at -0.27 ns with 2.91 ns of slew on Farrow inputs and six nets over their fanout limit, all on nets that cross the bank column.
A second round with drivers upsized from the extraction cleared the slew and antenna faults but took setup to -1.155 ns: the round's own repair had added one-drive buffers (``fanout7441``, ``sg13g2_buf_1``) that drove 256 fF of routed wire, since it sizes new nets by their placement estimate, which takes them straight over the macros.

The partition was therefore rebuilt at 806.4 x 1,712.34 um (1,680 sites by 453 rows) with 60 um strips and the platform's share of Metal2, and the ECO's repair uses no buffer weaker than ``sg13g2_buf_4``.

Top
---

The top's logic is 285,068 um2 (run R12's synthesis, the beam unit 163,900 um2 of it). At 50% of the top's rows it needs a band of 53 rows (200.34 um); the die-area limit allows at most 58.

- 53 rows, queue macros side by side at the west end, beam unit in a region east of the centre, placement density 0.55: the ring slave, register file and queue control spread over the band, and the queue's occupancy update missed setup by 7.48 ns at placement.
- The same with placement density 0.70: placement +0.016 ns; global route overflowed 12,885 times (5,324 gcell edges) between x = 600 and 1,600 um, beside and over the queue macros, spilling over the partitions.
- 53 rows, queue macros one at each end, beam unit centred: global placement diverged (GPL-0305) with a 1,100 and a 1,300 um beam region; with 1,540 um the queue's control spread between the macros and its occupancy update missed setup by 22.4 ns.
- 58 rows, queue macros side by side at the west end: global route overflowed 6,387 times, all between x = 400 and 1,600 um.
- 58 rows, queue macros one at each end, the queue's control and read registers in regions: placement -0.010 ns, but the placer's congestion estimate 2.73 (1.44 for the 53-row west floorplan); not routed.
- 70 rows, queue macros side by side at the west end: below.

In the overflowing routes every horizontal gcell row beside the queue macros held 31 wires on 30 tracks through the band's height, and the rest spilled onto the partitions, which leave no horizontal layer free.
Two region attempts failed legalization before these: a region's area is read as its bounding box, so a region drawn around the queue macros drew cells over them.
The band is now 70 rows, which adds about 190 tracks to each cross-section beside the macros; the top's logic then takes about 35% of its rows and the die is 6.76 mm2, both listed misses.

Build and sign-off
------------------

Both levels were built in the working build with the flow of commit b4c3de5 (the partition from commit a096bc7, which its flow shares), stage by stage, every stage whose committed inputs had changed running again; it is not a clean-checkout run.
``make signoff`` then ran on that build.
Its own start of the partition's whole run was stopped once its pending list was found to hold run R11's rows, and the run was repeated with run R12's rows (``make signoff-ttd_channel``) while the top was built.

Partition, 806.4 x 1,712.34 um:

.. code-block:: text

   global route:   0 overflow; setup -0.073 ns estimated after repair
   ECO round 1:    before, on sign-off's extraction: setup +0.23 ns, hold -0.01 ns, 10 SRAM inputs and 2 nets over
                   their slew limit, 8 nets over their fan-out limit; 16 buffers, 9 drivers upsized, 20 hold buffers
   ECO round 2:    before: setup -0.60 ns; 10 cells resized, 4 hold buffers

   SIGNOFF OPEN ttd_channel (not signed off): 27 passed; open: antenna, slack, clocks

   setup/func/slow   -0.015 ns, u_window/bank_data[6] to a Farrow unit's c1 register, 1 endpoint
   hold/func/fast    +0.040 ns
   antenna           u_window/net5159 ratio 346.67, u_window/net5248 ratio 243.32 (Metal2, nets the ECO rebuilt)
   port_skew/slow    0.566 ns (at most 0.5), 20 of 1,666 port registers (input_word at 2.419 ns, mean 1.853 ns)
   slew/typ          357.3 ps (at most 150) at 3 clock pins (u_window/bank_data[16])
   electrical, drc (862 rules), lvs, routing, grid, ir (VDD 0.078%, VSS 0.074%), power (62.7 mW) pass
   goals             die 1,380,831 um2 (at most 1,395,000)

The worst path shows what the ECO cost: its first round split the read-data fan-outs with delay cells (``fanout7082``, ``sg13g2_dlygate4sd2_1``, and ``fanout7081``), since the weak buffers were barred, and they put 1.5 ns on the path.
Run R11's partition, with no ECO round, met setup by +0.400 ns; this one's flow left +0.23 ns before the ECO.
The ECO now bars the delay cells from its electrical repair as well (a commit after the run, not yet built).

Top, 3,326.4 x 2,033.64 um, band of 70 rows:

.. code-block:: text

   clock tree:     delay chain trimmed by 10 buffers: registers 2.701 ns against 2.789 ns (partition pin 1.331 ns
                   + view's insertion 2.108 ns - margin 0.650 ns); 577 hold buffers
   global route:   0 overflow; setup -0.060 ns estimated after repair (1 endpoint in the beam unit's adder)
   Metal3   243947  119049  48.80%   0 / 0 / 0
   Metal5   256527  102358  39.90%   0 / 0 / 0
   detailed route: 0 violations; antenna repair 70, 18, 7, then 2 violations
   ECO round 1:    before, on sign-off's extraction: setup -0.08 ns, hold -0.02 ns, 2 slew, 9 fan-out and 5
                   capacitance violations; 27 buffers, 4 hold buffers

   SIGNOFF FAIL iguazu_ttd (not signed off): 25 passed; failed: antenna, drc, goals; open: slack, electrical, levels

   setup/func/slow   -0.249 ns, u_beam/applied_gain[3] into g_component[1].partial_low[26], 7 endpoints
   hold/func/slow    -0.305 ns (typical -0.127 ns), u_queue/read_slot[2] into the east queue macro's B_ADDR[3],
                     5 endpoints; fast +0.010 ns
   electrical        1 net at 301.4 fF (fanout4454)
   antenna           3 nets on Metal3 (segment_data[115] ratio 652.33; u_queue/write_channel[1] 304.23; net2661 221.64)
   drc               no marker: only the stale pending row for run R11's two M2.b markers failed
   goals             die 6.7647 mm2 (at most 6.6)
   clocks, lvs, routing, ir (VDD 0.094%, VSS 0.129%), faults (7 of 7), power (292.4 mW) pass

The top's drc found no marker: the partition's abstract now carries the pads that reach past its outline, which caused run R11's two M2.b markers (``scripts/clip_abstract.py``).
It failed only because ``signoff/pending`` still held run R11's drc row, and antenna failed for want of a row; both rows were brought to run R12 after the run, which was not repeated.

The setup miss moved from the time base's applied gain (run R11, -0.328 ns) to the beam unit's own copy of it: the copy removed the 1.5 mm from the time base, but a 20 x 9 bit multiply with a 9-bit operand fanned out to 80 partial products does not fit the slow corner's period in one stage.
The hold miss is the queue macros' early clock branch: with the macros at the band's west end, the branch's delay cell (``macro_clock_delay0``, ``sg13g2_dlygate4sd3_1``) drives 256 fF of trunk, reaches the macros 2.815 ns after the clock pin, and so clocks them 0.38 ns after the registers rather than 0.8 ns before (``flow/common/macro_clock.tcl`` sizes the branch on placement parasitics).

Fill: the ECO rounds fill the layout again after their routing, and they read the platform's fill rules rather than the level's, so run R12 again carries fill on TopMetal1 and TopMetal2 in the partition (13,231 and 13,268 shapes) and on TopMetal2 at the top (65,024); the target check fails on it.
The ECO now reads the level's rules (a commit after the run, not yet built).

Own checks
----------

``make signoff``'s own-check steps ran after the top's run, on the final layouts of both levels (``build/signoff_logs/summary.txt``):

.. code-block:: text

   FAIL flat-timing                   PASS flat-timing-broken
   PASS clock-report-ttd_channel      PASS clock-report-iguazu_ttd      PASS clock-report-broken
   PASS scan-shift-LEVEL              PASS scan-shift-broken-LEVEL      (both levels, every chain)
   PASS four-state-LEVEL              PASS four-state-broken-LEVEL
   FAIL targets-ttd_channel           PASS targets-broken-ttd_channel
   FAIL targets-iguazu_ttd            PASS targets-broken-iguazu_ttd

   FLAT   func  slow  setup WNS   -0.614 ns  TNS    -14.105 ns  violations     81  crossing WNS   -0.073 ns
   FLAT   func  slow  hold  WNS   -0.353 ns  TNS     -1.331 ns  violations      6  crossing WNS    0.156 ns
   FLAT   func  fast  hold  WNS   -0.022 ns  TNS     -0.118 ns  violations      9  crossing WNS    0.033 ns
   FLAT   shift slow  setup WNS   17.484 ns                     shift fast setup WNS 22.092 ns

   partition registers           1666   1.743 / 1.972 / 2.564 ns   skew 0.822 ns
   partition SRAM clock pins        8   1.106 ns                   offset -0.865 ns
   top registers                 2210   2.587 / 2.734 / 2.805 ns   skew 0.218 ns
   queue SRAM clock pins            4   2.829 ns                   offset +0.095 ns
   u_channel0 to 3 boundary registers, against the top's registers at their ports: +0.147, +0.008, -0.000, +0.140 ns

   utilization   partition 51.9% of 749,518 um2 (passes); top 35.5% of 804,128 um2 (fails)
   fill          partition TopMetal1 13,231 and TopMetal2 13,268 shapes; top TopMetal2 65,024 (fail)
   aspect 1.636:1, channels 20.16 um and empty, IR split VDD 0.172% and VSS 0.202% of 3% (pass)

Flat hold across the partition boundary now passes at both corners (+0.156 and +0.033 ns; run R11 -0.006 ns); the flat hold misses are the queue macros' at slow and 9 endpoints inside the levels at fast.

Before and after
----------------

======================================  ===================  ===================
figure                                  run R11              run R12
======================================  ===================  ===================
partition outline                       811.2 x 1,731.24     806.4 x 1,712.34
partition utilization                   50.4%                51.9%
top die                                 6.99 mm2, 1.60:1     6.76 mm2, 1.64:1
top utilization                         30.5%                35.5%
partition setup / hold                  +0.400 / +0.023 ns   -0.015 / +0.040 ns
top setup / hold                        -0.328 / +0.053 ns   -0.249 / -0.305 ns
flat setup / fast hold                  -0.537 / -0.013 ns   -0.614 / -0.022 ns
partition slew, capacitance             6 + 1                0
top slew, capacitance                   15 + 43              0 + 1
antenna (partition / top)               2 / 0                2 / 3
top drc markers                         2 (M2.b)             0
partition SRAM lead                     0.737 ns             0.865 ns
queue SRAM lead                         0.915 ns             -0.095 ns
======================================  ===================  ===================

``make handoff-views`` then wrote every view of both levels from run R12's layouts in 3 min 13 s; the top's LEF obstructs TopMetal2 wherever the fill above lies.
Not run: a repeat of either whole sign-off run with its final pending list.
