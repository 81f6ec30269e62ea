R06: top clock tree on the partition's earlier views
====================================================

The top was taken through the clock tree once on the partition's views from run R04's clock-tree database, which the routed partition will replace, so every figure here is an estimate.

.. code-block:: text

   Detached 4 SRAM clock pins from the register tree
   [INFO CTS-0011]  Clock net "clk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2194 sinks.
   [INFO CTS-0010]  Clock net "ring_clk" has 277 sinks.
   SRAM clock: register mean less lead 4.031 ns, SRAM branch 0.617 ns
   SRAM clock: branch of 6 delay cells, slowest SRAM pin 4.023 ns, lead 0.808 ns at the slow corner
   [INFO RSZ-0032] Inserted 646 hold buffers.

The tree builder balances the top's registers against the partitions' internal clock latency, which their views give as about 2.1 to 3.0 ns at the slow corner.
The top's registers therefore sit at a mean of 4.8 ns, and the queue SRAMs' early branch needs six delay cells to come within 0.8 ns of them.
Setup repair took the beam unit's sums from -0.26 ns on 28 endpoints to -0.03 ns on one (``u_beam/g_component[2].partial_high[23]``), and hold is met with 646 buffers, most of them on the band registers that take the partitions' samples.

The insertion delay of 4.8 ns is large against the 8.695 ns period, and its spread between corners falls on hold at the partition boundary.
Lowering the partition's own insertion delay (now 2.1 to 3.0 ns behind its clock gate) is the remedy to try before the top is routed.
Not done: routing of the top, and any figure on the routed partition's views.
