R05: partition global route, banks moved and strips blocked
==========================================================

The partition at ``FRAC_BITS`` = 8 was taken through the clock tree with the early SRAM branch and then globally routed, on four threads to the tree and eight for global routing.

First attempt
-------------

With the plan's first bands (south 60.48 um, middle 131.24 um, north 660 um) and open side strips, global routing did not converge.

.. code-block:: text

   Metal2           66730         52299           78.37%             1 /  4 / 6045
   Metal4          162297         66177           40.78%             1 /  8 / 14274
   Total           540984        223564           41.33%            12 / 16 / 24313
   [ERROR GRT-0116] Global routing finished with congestion.

Almost all of the 13,326 congested cells lay over the banks or in the strips beside them, and most of their nets belonged to the interpolator.
Counting the placed cells by band showed why: 7,600 of the 28,000 Farrow cells sat in the strips and in the south and middle bands, so that every Farrow unit had wires across a pair of banks, which block Metal1 to Metal4.

A middle band large enough for one component's two Farrow units (342.92 um) did not help by itself: the placer then split every Farrow unit between the middle and north bands.
A region holding component 0 in the middle band stopped global placement (GPL-0301, 122.8% utilization inside the region), since the region takes the whole band from the other cells.

Fix
---

- The banks sit low: a south band of 41.58 um and a middle band of 63.2 um hold the banks' access logic, and the north band of 747.4 um holds the window, the four Farrow units and the trajectory.
- The strips beside the banks are placement blockages, so they carry only the vertical buses.
- ``PLACE_DENSITY`` 0.68, and global routing alone leaves Metal3 at an adjustment of 0.3 (0.4 in placement), since the first routing of this floorplan left 14 overflows on Metal3 and Metal5 at the strips' mouths.

After the fix every Farrow cell but nine is in the north band.

.. code-block:: text

   SRAM clock: branch of 1 delay cells, slowest SRAM pin 1.178 ns, lead 0.787 ns at the slow corner
   [INFO RSZ-0032] Inserted 252 hold buffers.                (clock tree)
   Metal2           98027         56936           58.08%             0 /  0 /  0
   Metal3          165337         61111           36.96%             0 /  0 /  0
   Total           616832        163935           26.58%             0 /  0 /  0
   global route report_wns   wns max 0.00    tns max 0.00

====================  ===========  ===========  ==========  ===========
stage                 WNS (ns)     hold (ns)    overflow    utilization
====================  ===========  ===========  ==========  ===========
first floorplan, GRT  --           --           24,313      50.3%
moved banks, place    -0.90        --           --          50.3%
moved banks, tree     +0.28        +0.05        --          --
moved banks, GRT      +0.02        +0.06        0           --
====================  ===========  ===========  ==========  ===========

WNS and hold are the flow's figures at the slow corner (hold over both corners) after each stage's repair; placement is with ideal clocks.
The worst placed path runs from ``u_interpolator/fraction_h2`` to every Farrow unit, one register driving all four units across the north band.
Utilization is the synthesized logic over the rows, strips included.

Detailed routing on eight threads then ended with no violation (7,060 after the first iteration, 2,408 after the third, 0 at the end, after the antenna repair's second round).
The database was not carried further: the early branch's nets shared their cells' names, which the written Verilog cannot hold, and the fixed script rebuilds the tree.
Not done in this run: fill, extraction, timing after routing, sign-off.
