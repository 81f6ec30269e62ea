Memory change
=============

Each channel's ring of 2,048 samples sits in four two-port ``RM_IHPSG13_2P_512x32_c2_bm_bist`` banks, and the segment queue at the top in two ``RM_IHPSG13_2P_256x32_c2_bm_bist``.
The first plan put each ring in two two-port 1024x32 macros, one for the even and one for the odd samples.
The kit's current SRAM release withdraws ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, and the set-up script (``flow/common/setup.mk``) removes it from the macro list at build time, so an instance of it cannot link.

Ring banks
----------

Sample position q lives in bank q mod 4 at address (q div 4) mod 512, so the ring keeps its depth of 2,048 samples (8.9 us at 230 MS/s against 8.5 us of programmed delay).
Port A writes and port B reads.
Word m (positions 2m and 2m+1) is written into banks 0 and 1 when m is even and into banks 2 and 3 when it is odd, at address (m div 2) mod 512.

Word m needs the five positions p − 1 to p + 3, with p = 2m − 1 − Dint(m) (``doc/plan.rst``, Delay and window).
We get them from four single-read-port banks every clock, without a stall, as follows.

- Four consecutive positions fall in four different banks whatever p mod 4 is, so each bank holds one of p to p + 3.
  Banks below p mod 4 hold address (p div 4) + 1 and the others p div 4, so a window that straddles a bank boundary costs nothing.
- A bank is read only when its position is new; otherwise its DOUT pins still hold the word of its last read (plan, Ring read).
  In steady streaming the window moves by two samples a clock, so two of the four banks are read each clock, and at an integer crossing one or three.
- p − 1 is kept from the previous clock's read p' to p' + 3, which holds it when the read advances by one to four samples.
  Inside a segment the rate is at most one sample a clock, so the advance 2 + Dint(m−1) − Dint(m) is one, two or three.
  A larger jump (an arm, or a D0 that does not continue the last segment) reads tap y2 of polyphase 0 as zero for that word and raises the jump event.
- 2,048 is four times 512, so a position and the one 2,048 later share bank and address.
  At the ring wrap the addresses roll over modulo 512 and no bank changes its place in the window.
- p is computed afresh each clock from registered values, and the four addresses are registered beside the macros one clock before the read.
- A read and a write of one address at one edge would need Dint of 2,040 to 2,044, beyond DMAX = 1,955.
  An assertion in the bank wrapper checks this in every testbench run.

Accesses per clock in steady streaming, per channel:

==================  ================================  ================================
                    release 1.3                       since commit d2707b0
==================  ================================  ================================
ring writes         2 (one word into two banks)       2
ring reads          4 (every bank)                    2 on average (one to four)
==================  ================================  ================================

In the testbench's 12 runs the ring read 2.01 banks a clock on average while a channel was enabled (RTL, counted in a scratch copy), and on the final netlist of run R24 (equal to run R23's) each bank was read in 0.497 of the clocks of sign-off's power workload and 0.499 of the steady one's, and written in 0.500 of them (plan, Power).

Queue
-----

The queue holds 32 segments of 128 bits per channel in two 256x32 macros that each hold one half of a 64-bit row, so a segment is two rows at row address {channel, slot, half}.
Port A writes pushes and port B reads segments for the partitions.
A push writes its two rows in consecutive clocks and counts in the occupancy once both are written, so a read never meets half a segment.
Both macros stand along the north edge of the top's band with their pins facing down.

Area, read path and floorplan
-----------------------------

Per ring, from the kit's LEF and slow and typical Liberty views:

==========================  =======================  =======================
                            two 1024x32 (withdrawn)  four 512x32
==========================  =======================  =======================
macro outline               685.49 x 385.37 um       685.49 x 219.77 um
macro area                  528,335 um2              602,601 um2
column height               770.74 um                879.08 um
read, slow (typical)        7.41 ns (4.42 ns)        6.56 ns (3.90 ns)
==========================  =======================  =======================

- Area: the banks take 74,266 um2 (14%) more per ring, about 297,000 um2 over the block.
  In the outline of run R12 (806.4 x 1,712.34 um) they fill 43.6% of a partition.
- Read path: the 512x32 macro reads 0.85 ns sooner than the withdrawn shape at the slow corner.
  With 5% derate and 0.26 ns of uncertainty, about 1.3 ns of the 8.695 ns period is left after the read, so only a wire follows DOUT to the window's flops.
  Each SRAM is clocked about 0.8 ns ahead of the registers by an early branch of the tree, which measured 0.737 ns ahead in the partition and 0.915 ns at the queue macros in run R11 (slow corner); run R20's figures (release 1.3: 0.766 ns ahead in the partition, 0.911 ns at the queue macros) are in ``doc/integration.rst``.
  The partition met setup by +0.267 ns at the slow corner, the read included, and its whole sign-off run passed (run R15); with the corridor of runs R17 and R18 it met it by +0.065 ns with revision 0.1.3 of the standard-cell Liberty (run R18, release 1.2), and with revision 0.1.4 by +0.240 ns, its whole run and release run passing (run R20, release 1.3).
  The banks' inputs, which run R11 left over their slew limit (6 pins, worst 0.626 ns against 0.595 ns), are within it after the ECO rounds (worst ``u_bank3/u_macro/A_DIN[15]``, 0.592 ns, run R15; ``u_bank2/u_macro/A_DIN[20]``, 0.590 ns, runs R17 and R18; ``u_bank3/u_macro/A_ADDR[3]``, 0.592 ns, run R20), and no read-data net breaks the antenna ratio.
- Floorplan: the banks stand in one column, banks 0 and 2 in R0 with pins down and banks 1 and 3 in MX with pins up, so each pair sits back to back.
  The column splits the partition into a south band (41.58 um, input register and bank 0's access), a middle band (63.2 um, banks 1 and 2) and a north band that holds the rest (747.4 um in run R11, 728.48 um in run R12).
  About 250 bus wires run between the bands in the strips beside the column, which are placement blockages (about 63 um wide in run R11, 60 um in run R12).
  With open strips and a 131 um middle band the first global route had 24,313 overflows, and none once the banks sat low and the strips were blocked (run R05).

Latency
-------

We ran the RTL testbench in a clean export of commit 599ccd4 (``signoff run signoff/iguazu_ttd.toml --only bench -j 4``, Verilator 5.046 with the kit's SRAM simulation models), and every run ended ``BENCH PASS``.
A case's latency probes place an impulse at an integer delay, and the bench prints the latency of each.
It fails the run if one differs from the reference model's figure (18 cycles in ``model/ttd_model.py``), which the case file carries.
Every run also compares each beam cycle with the reference model.

===========  ===============================================  ==================================  =====  =====  ========================================
case         exercises                                        measured latency (cycles)           model  limit  run
===========  ===============================================  ==================================  =====  =====  ========================================
workload     four channels on moving delays, sustained,       18 (one probe, D = 37)              18     20     testbench, case workload, commit 599ccd4
             2.000 beam samples a clock
crossings    advances of one and three into each bank, and    18 at each of 16 probes             18     20     testbench, case crossings, commit 599ccd4
             each channel once across the ring wrap           (D = 71 to 1,238)
window       a ramp at D = 10.25 and while D climbs through   not printed, the case holds no      18     20     testbench, case window, commit 599ccd4
             11, across bank boundaries                       latency probe
extremes     D = 0, and D = DMAX after a reset over stale     18 at D = 0 and at D = 1,955        18     20     testbench, case extremes, commit 599ccd4
             ring data
resets       the first sample after a core reset              18 (D = 1,640)                      18     20     testbench, case resets, commit 599ccd4
===========  ===============================================  ==================================  =====  =====  ========================================

In ``crossings`` every channel crosses integers with advances of one and three into all four banks, channels 0 and 2 wrap with an advance of one (position 4,095 to 4,096 and 2,047 to 2,048), and channels 1 and 3 with an advance of three (2,047 to 2,050).
The window case's ramp checks are timed at the model's 18 cycles and pass, but it prints no latency figure.
The other six cases hold no latency probe.
The sign-off runs of release 1.0 (run R15) and release 1.1 (run R16) ran the same bench on the released RTL at both levels and read ``bench_latency_cycles`` = 18 and ``bench_beam_samples_per_clock`` = 2, which the specification's goals judge (at most 20, at least 2); run R17's runs and the sign-off and release runs of release 1.2 (run R18), on the RTL with the register file's decode at capture, and those of release 1.3 (run R20), with its STOP and ARM registers, read the same.
