R01: first synthesis and the choice of FRAC_BITS
================================================

Both levels were synthesized at full size from the first RTL (commit after the specification), with Yosys and the slow Liberty of IHP SG13G2, the SRAM macros and the partitions as black boxes.
Counts are logic cells without buffers and ties.

=========  =================================  ============  =====
FRAC_BITS  ``ttd_channel`` logic cells        flops         note
=========  =================================  ============  =====
8          25,270                             1,658
10         28,936                             1,670
12         32,081                             1,682
=========  =================================  ============  =====

At FRAC_BITS 10 the four Farrow units take 5,597 cells each (78% of the partition), the coefficient stage 3,544, the trajectory 1,905, the window 672 and the read addresses 270.
The top's own logic is 12,994 cells (2,470 flops), of which the beam unit's four 20 x 16 multipliers and their pipeline are 9,898.

The partition is planned at about 18,000 cells.
Every allowed resolution is above that, so we set FRAC_BITS to 8, the nearest, and corrected the planned size in ``doc/plan.rst``.
Nothing was padded or cut.
The partition's Farrow units are the reason: each holds three multiply-adds of up to 25 x F bits and the constant scaling by 43691/2^20, and the kit has no full-adder cell, so every partial-product bit costs about five cells.

The top's own logic is close to its 12,000-cell estimate.
The limits file's planned sizes (36,000 for the partition, 24,000 for the top) leave both levels well inside the 1.5 times bound of the size check.

Not checked here: timing (see R02), scan and buffering, which add about 15 to 20% in the flow.
