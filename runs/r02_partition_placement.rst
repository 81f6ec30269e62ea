R02: partition placement timing
===============================

``ttd_channel`` was taken through global and detailed placement at the slow corner (slow_1p08V_125C, SRAM slow views), with scan flops stitched after global placement, the clock gate, 5% OCV, 0.26 ns setup uncertainty and ideal clocks.

First attempt
-------------

At ``FRAC_BITS`` = 10, on the first outline of the plan (755 x 1,640 um), the placed logic needed 71% of the free area, against 52%.
The outline was redone from the synthesized area (run R01).

The stock flow repairs only design rules at placement and leaves setup repair to the clock-tree step.
After scan stitching, ``scan_en`` reached all 1,669 scan-enable pins through a chain of ``sg13g2_buf_1`` that fanout repair had built, 1.3 ns a stage, and the 400 worst endpoints were all scan-enable pins:

.. code-block:: text

   global place report_wns:  wns max -1.20    tns max -26.48
   resizer report_wns:       wns max -3.89    tns max -3604.46
   detailed place (before):  wns max -3.92    tns max -3516.91

Fix
---

- ``flow/common/post_resize.tcl`` runs setup repair after design-rule repair.
- In the flow's own constraint mode, setup from ``scan_en`` is cut with a written reason (functional mode holds it at 0 by case analysis, and shift mode times it at 50 ns); hold on the shift paths is still repaired.
- ``FRAC_BITS`` = 8 (run R01) narrows every Farrow multiplier by two bits.
- The outline follows the synthesized area: 811.2 x 1,731.24 um with 70 um side strips (``flow/common/outline.mk``).

Result
------

=============================================  ========  =========
stage                                          WNS (ns)  TNS (ns)
=============================================  ========  =========
detailed placement, FRAC_BITS 10, no repair    -3.92     -3,516.91
detailed placement, FRAC_BITS 10, with repair  -0.67     -55.35
detailed placement, FRAC_BITS 8, with repair   0.00      -0.01
=============================================  ========  =========

The last row is within the 5% target of this stage (-0.43 ns).
The floorplan check passes orientation, halos, pin sides, layers and the four scan chains (417, 417, 417 and 415 flops) and fails utilization: 46.8% of the free area by the synthesized logic, 50.1% with the flow's buffers, against 52% within 5 points.

Not checked here: hold (no clock tree), the fast corner, the SRAM early clock branch (run R04 shows what the stock tree does without it).

Paths left for the RTL
----------------------

================================================  ======================================================  ===========================================
path                                              cause                                                   slack
================================================  ======================================================  ===========================================
``fraction_h2`` to the Farrow h2 registers        one register broadcasts the fraction to all four units  -0.04 ns placed, -0.14 ns after the stock tree
window tap selects to the coefficient registers   about 45 cells of logic                                 +0.14 ns placed, -0.13 ns after the stock tree
applied gain to the beam partial products (top)   gain fanout across the band before the multipliers      -0.02 ns placed (run R03)
================================================  ======================================================  ===========================================

A copy of the fraction register for each Farrow unit, and a copy of the applied gain register beside the beam unit, would remove most of the first and third rows without changing any cycle of the specification.
