R03: top placement
==================

``iguazu_ttd`` was placed with the four partitions as hardened blocks (abstract and one timing view per corner, each written in a session of its own from the partition's clock-tree database), at the slow corner with ideal clocks, 5% OCV and 0.26 ns setup uncertainty.
Figures that involve the partitions rest on those views, which come from a partition whose SRAM clock branch is not built yet (run R04), so they are estimates.

Timing-driven placement stops
-----------------------------

.. code-block:: text

   [INFO RSZ-0038] Inserted 1076 buffers in 374 nets.
   [CRITICAL RSZ-2008] buffering pin u_core_reset_sync/_7_/Y: wire step options empty

The net is the core reset after the synchronizer's test-mode mux, which reaches every top register and the four partitions' ``rst_n`` pins, 3.4 mm apart.
The top places without timing-driven mode (``GPL_TIMING_DRIVEN = 0``); the partition keeps it.

Overlapping regions and the reset bound
---------------------------------------

The legalizer stopped (``DPL-0017``) because the first region script gave the ring slave, the synchronizers and the time base regions on top of the first band register group.
Regions now exist only where the plan asks for them, without overlap: each band register group (``u_bandK``) in the lower 70 um of the band above its partition, and the through-bus stages at one third and two thirds of the width.
The reset pins had carried the ring's 25 ns input budget into a one-period ``set_max_delay``; they now have no input delay and a bound of one core period from the pin.

Rebuffer chains
---------------

Setup repair strung chains of up to 40 ``sg13g2_buf_1`` on the gain's path into the beam multipliers and then could not repair it.
The flow removes such chains after each repair and repairs once more.

======================================================  ========  ========
run                                                     WNS (ns)  TNS (ns)
======================================================  ========  ========
global placement, first attempt (reset path)            -82.32
resizer, regions fixed, reset bound fixed               -4.86
detailed placement, one repair                          -0.26     -0.43
detailed placement, chains removed, second repair       -0.02     -0.05
======================================================  ========  ========

The last row is within the 5% target of this stage.
The floorplan check passes orientation, halos, the three 20.16 um channels (no row, cell or wire inside), pin sides, layers, supply pins and the scan chains, and fails utilization: the top's own logic takes 30.6% of the band's free area, against 50%.
The 300 um band of the plan (review finding R5) is larger than the measured logic needs.
The check counts the band, the strips along the south and north edges and the empty channels as free area (936,361 um2), and the top's own logic takes 286,500 um2 of it.
A band of about 190 um (50 rows) would give about 51%, but would leave about 45 um under the queue macros for the east-west buses that R5 was about, and would turn the die to 1.69:1 against the target of about 1.6:1.
We keep the band until the first global route of the top shows how much of it the buses need; the miss stays listed.
