R04: partition clock tree with the stock tree
=============================================

The partition was taken through the stock clock-tree step once, to give the top an abstract; it is not the planned tree.
Settings: ``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100, the SDC read again with the tree built, setup and hold repair with a hold margin of 0.05 ns.

.. code-block:: text

   [INFO RSZ-0032] Inserted 520 hold buffers.
   worst hold endpoints during repair: u_bank2/u_macro/B_ADDR[4], B_ADDR[1], u_bank0/u_macro/B_ADDR[4]
   wns max -1.32   tns max -608.83   worst slack min 0.05

==================================================  ==========  =====================
endpoint group                                      worst (ns)  count in worst 400
==================================================  ==========  =====================
clock gate test enable (SCE)                        -1.32       1
input register scan enable                          -1.12       32
SRAM read data into the window flops                -1.05       17
Farrow coefficient stage                            -1.02       52
read address to ``B_ADDR``                          -0.69       17
==================================================  ==========  =====================

The stock tree clocks the SRAMs with the registers, so both the 6.9 ns read and the SRAMs' input hold (about 0.85 ns on ``B_ADDR`` at the slow corner) fall on the registers beside the macros, and hold repair then costs setup on the address path.
This is the case that review finding R9 predicted.
The plan's early SRAM branch (about 0.8 ns ahead) is the next step of the clock work; the scan-enable misses came from the flow's scan-enable budget, which is cut in the flow mode since run R02.
Not done: the early branch, the skew measurement, hold at the fast corner.
