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

========  ====================================================  =========================================================
band      floorplan                                              result
========  ====================================================  =========================================================
53 rows   queue macros side by side at the west end, beam        placement density 0.55: the ring slave, register file and
          unit in a region east of the centre                    queue control spread over the band, occupancy update
                                                                 -7.48 ns at placement
53 rows   the same, placement density 0.70                       placement +0.016 ns; global route overflowed 12,885 times
                                                                 (5,324 gcell edges) between x = 600 and 1,600 um, beside
                                                                 and over the queue macros, spilling over the partitions
53 rows   queue macros one at each end, beam unit centred        global placement diverged (GPL-0305) with a 1,100 and a
                                                                 1,300 um beam region; with 1,540 um the queue's control
                                                                 spread between the macros, occupancy update -22.4 ns
58 rows   queue macros side by side at the west end               global route overflowed 6,387 times, all between
                                                                 x = 400 and 1,600 um
58 rows   queue macros one at each end, the queue's control and  placement -0.010 ns, but the placer's congestion estimate
          read registers in regions                              2.73 (1.44 for the 53-row west floorplan); not routed
70 rows   queue macros side by side at the west end               see below
========  ====================================================  =========================================================

In the overflowing routes every horizontal gcell row beside the queue macros held 31 wires on 30 tracks through the band's height, and the rest spilled onto the partitions, which leave no horizontal layer free.
Two region attempts failed legalization before these: a region's area is read as its bounding box, so a region drawn around the queue macros drew cells over them.
The band is now 70 rows, which adds about 190 tracks to each cross-section beside the macros; the top's logic then takes about 35% of its rows and the die is 6.76 mm2, both listed misses.
