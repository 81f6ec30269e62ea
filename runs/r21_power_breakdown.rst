R21: where release 1.3's power goes
=====================================

Run R21 measured run R20's final databases (release 1.3, commit bc2622b) with sign-off's own power check, at typical (``typ_1p20V_25C``) with extracted parasitics, clk at 8.695 ns, mode ``func``, and split the result with ``scripts/power_breakdown.py``.
It ran two workloads:

- sign-off's own, ``test=workload,seed=1`` between the bench's ``steady_start_ns`` and ``steady_end_ns`` (3,141 clocks), with ``signoff run signoff/LEVEL.toml --only power``;
- a steady one, ``+test=steady +seed=12`` (``tests/cases/generate_steady.py``, 4,000 clocks), with ``signoff/power_steady/LEVEL.toml``, which hold the sign-off configuration's files, macros, modes and port loads with this workload.

The stock run repeated run R20's figures exactly (63.331 mW, 297.276 mW).
A ``--only power`` run lists no GDS among its inputs, so the top does not take it as the partition's own run and counts the partitions with what their abstract Liberty states, which is nothing: the top's stock run first read 43.951 mW, its own cells alone.
The top's runs therefore name the partition's figure (``power.macro_mw``); with 63.3312 mW it read 297.28 mW, run R20's figure.

Workloads
---------

In both windows all four channels stream in every cycle (enabled, input valid, random data of about ±8,192).

=======================  ======================================  ======================================
                         stock (3,141 clocks)                    steady (4,000 clocks)
=======================  ======================================  ======================================
channel 0 delay, rate    41.4 to 97.0, −0.020 to +0.050          108 to 268, −0.20 to +0.31
channel 1                338.4 to 392.9, −0.040 to +0.015        550 to 801, −0.35 to +0.40
channel 2                1,202 to 1,280, −0.060 to +0.080        1,252 to 1,507, −0.30 to +0.33
channel 3                1,510 to 1,829, −0.300 to +0.050        1,610 to 1,800, −0.38 to +0.25
integer crossings        28, 27, 52, 121 a thousand clocks        127, 181, 174, 139 a thousand clocks
ring frames              23 (5 pushes)                           none
=======================  ======================================  ======================================

Delays are in samples and rates in samples a clock.
The two workloads differ by 0.18% in the partition and 0.11% for the block: the delays' motion adds about 0.12 mW of logic a partition.

Partition
---------

Energy per clock (pJ; mW = pJ x 0.115), channel 0 as the partition's bench instance:

=====================================  ========  ========
kind                                   stock     steady
=====================================  ========  ========
SRAM reads                             144.04    144.04
SRAM writes                            42.32     42.32
SRAM other (pins, leakage)             6.47      6.46
clock tree (buffers, clock gate)       96.45     96.44
registers                              113.95    113.88
(of which flop clock pins)             (54.94)   (54.41)
combinational                          147.38    148.45
leakage                                0.05      0.05
total                                  550.67    551.64
total, mW                              63.331    63.444
=====================================  ========  ========

By unit (steady): ``u_interpolator`` 196.5 pJ (126.6 of it combinational, 69.9 its 934 pipeline registers), the clock tree 96.4 (58.6 in the ``gated_clk`` branch), the four banks 48.2 to 51.3 each, ``u_window`` 22.5, ``u_trajectory`` 16.7, the partition's own registers 12.2, ``u_read_address`` 3.8.

Every bank was read in every clock (``B_MEN`` = ``B_REN`` held high by the enable) and written in every other clock, in both workloads: four reads of 36.0 pJ and two writes of 42.3 pJ a clock by the macro's Liberty.
The power tool counts a state of an internal-power table by multiplying its pins' probabilities as if they were independent.
``A_MEN`` and ``A_WEN`` are one net, so it takes the write state at 0.25 instead of 0.5 and counts half the writes' energy: 42.3 pJ a clock of writes against 84.6, 4.87 mW a partition and 19.5 mW for the block under the figure counted by state.
The reads are counted exactly, since their pins' probability is one.
The tool also counts a flop's unconditional clock-pin table on top of its conditional one (seen on ``u_trajectory/d3``, whose D and Q never change); whether that is a double count depends on how the Liberty is read, so it is left as counted (up to 12.6 mW over the block).

Top
---

================================  ========  ========
kind                              stock     steady
================================  ========  ========
partitions (four)                 2,202.66  2,206.58
queue SRAMs                       0.02      0.01
clock tree                        118.22    118.22
registers                         145.92    145.77
(of which flop clock pins)        (82.04)   (81.79)
combinational                     117.95    117.13
leakage                           0.05      0.05
total                             2,584.81  2,587.76
total, mW                         297.276   297.615
================================  ========  ========

The top's own cells take 43.95 mW (stock): the clock tree 13.6, ``u_beam`` 11.9, the through bus 8.1 (``u_thru_stage1`` and ``u_thru_stage2``, which carry the bench's random word every clock, so their share follows the front-end's traffic), the four bands 6.5, the register file 1.0, the queue's logic 1.0, the ring slave 0.3.
The queue SRAMs are read and written 0.003 times a clock.

Registers that load rarely
--------------------------

Registers clocked every cycle whose outputs change less than once in a hundred clocks, with their flops' clock-pin energy as the tool counts it:

=============================================  =====  ======  ======
group                                          flops  pJ      mW
=============================================  =====  ======  ======
partition next-segment register (per channel)  128    4.64    0.53
band segment registers (four)                  512    19.08   2.19
register file command                          128    5.41    0.62
register file, the rest                        93     3.92    0.45
beam unit gain copies                          64     2.71    0.31
queue read rows, pointers and slots            201    7.54    0.87
time base settings                             21     0.89    0.10
=============================================  =====  ======  ======

A clock gate costs about 0.06 pJ a clock.

What follows
------------

- The ring's reads are the largest item that the function does not need: in steady streaming the window moves two samples a clock, so two of the four words were read in the clock before. Reading only the banks whose position is new halves the reads, 72 pJ a clock or 8.3 mW a partition (13%), 33 mW for the block (plan, Ring read).
- A clock gate on the partition's next-segment register takes about 4.6 pJ a clock, 0.5 mW a partition. The top's groups (band segment registers, the register file's command, the gain copies, 27 pJ by the tool's count) were gated as well in run R22 and taken back after it (its record). The queue's read rows, pointers and slots (0.87 mW) and the small registers are left on the free clock: their enables are spread over the queue's read pipeline, and each of the rest is under 0.5 mW.
- The next largest items are the Farrow units' arithmetic (14.6 mW a partition) and pipeline (8.0 mW), which compute on every streamed sample, the clock trees (11.1 mW a partition, 13.6 mW at the top) and the beam unit's multipliers and registers (11.9 mW). None of them holds work that the function does not need, so they are not changed here.

The ring-read change was reviewed by a reviewer who had no part in it (rows J1 to J4 of ``doc/design_review.rst``).

Not run: the ``ir`` check at the steady workload, the slow and fast corners, leakage at 125 C, the split between ``VDD`` and ``VDDARRAY``, and power with a channel disabled.
Glitch power is not counted, since sign-off's activity comes from a simulation without cell delays; the multipliers are where it would add.
