Chip integration
================

The chip places ``iguazu_ttd`` as one hard block.
It holds four hardened ``ttd_channel`` partitions (``u_channel0`` to ``u_channel3``, all R0, channel 0 in the west) in a row along the south edge, and above them a band with the top's own logic and the two queue SRAMs.
The figures that a layout run changes stand in one table at the end (`Layout figures`_), with the values of run R26, the latest build of both levels from an empty build folder.

Outline and pins
----------------

The outline (``flow/common/outline.mk`` for the partition, ``flow/iguazu_ttd/config.mk`` for the top) gives a partition of 806.4 x 1,712.34 um and a band of 211.68 um.
Four partitions and five gaps of 10.08 um (between them and at the west and east edges) give a width of 5 x 10.08 + 4 x 806.4 = 3,276.0 um.
The south strip, a partition, the routing strip, the band and the north strip give a height of 22.68 + 1,712.34 + 30.24 + 211.68 + 18.9 = 1,995.84 um.
The die is therefore 3,276.0 x 1,995.84 um (6.538 mm2, 1.64:1), the outline of runs R17 to R26 (releases 1.2 and 1.3 among them).
Partitions 0 to 3 have their lower left corners at x = 10.08, 826.56, 1,643.04 and 2,459.52 um and y = 22.68 um, the routing strip (no rows) runs from y = 1,735.02 to 1,765.26 um and the band from 1,765.26 to 1,976.94 um.
Each partition leaves its top 117.6 um (y = 1,617.42 to 1,735.02 um on the die) free of Metal5, and the top routes east-west nets there over the partitions; the partition's abstract leaves that strip open on Metal5.
The top's wires there run over the partition's own Metal3 and Metal4 wiring, and neither level's extraction sees the coupling between them (Open items).
Runs R12 to R16 used 20.16 um gaps, a 4-row gap with rows and a 264.6 um band (3,326.4 x 2,033.64 um, 6.76 mm2).
Runs R01 to R11 used 811.2 x 1,731.24 um partitions, a 302.4 um band and a 3,345.6 x 2,090.34 um die.

=======  =====================================================================================  ======
edge     ports                                                                                  layer
=======  =====================================================================================  ======
south    ``chK_in_data``, ``chK_in_valid``, ``chK_in_ready`` and ``scan_in``/``scan_out``         Metal2
         bits 4K to 4K+3, straight below the pins of partition K
north    ``beam_out_data``, ``beam_out_valid``, and ``clk`` and ``rst_n`` at the centre           Metal2
west     ``thru_in`` in the lower part of the band's height, then ``epoch``, ``ring_clk``,        Metal3
         ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``, ``test_mode`` and
         ``scan_in``/``scan_out`` bits 16 to 20
east     ``thru_out``, level with ``thru_in``                                                    Metal3
=======  =====================================================================================  ======

``make handoff`` writes the pin order of each level to ``build/handoff/LEVEL/LEVEL.pins``, one line per pin with its edge, order along the edge, layer and position.
The chip should take pin positions from that file rather than from this note.

Port budgets
------------

An input budget is the latest arrival at the pin, and an output budget the time that the chip's side needs after the pin, both counted from the mean clock arrival at our registers (``constraints/iguazu_ttd.sdc``).
Every minimum delay is 0 ns.

==================================================================  =========  ===============  ======
ports                                                               clock      func             shift
==================================================================  =========  ===============  ======
``chK_in_data``, ``chK_in_valid`` (in), ``chK_in_ready`` (out)      clk        3.5 ns           25 ns
``beam_out_data``, ``beam_out_valid`` (out)                         clk        4.3 ns           25 ns
``thru_in`` (in), ``thru_out`` (out)                                clk        3.9 ns           25 ns
``epoch`` (in)                                                      clk        3.5 ns           25 ns
``ring_in_*`` (in), ``ring_out_*`` (out)                            ring_clk   25 ns            25 ns
``scan_en``, ``test_mode``, ``scan_in``/``scan_out`` bits 0 to 19   clk        4.35 ns (half)   25 ns
``scan_in``/``scan_out`` bit 20                                     ring_clk   25 ns (half)     25 ns
``rst_n``, ``ring_rst_n`` (in)                                      none       see Resets
==================================================================  =========  ===============  ======

The shift budgets are 50% of the 50 ns shift period.
The budgets assume this of the chip's side:

- The chip's registers at our ports are clocked at the mean arrival at the top's own registers (`Layout figures`_), and any difference comes out of the budget.
- Every input is driven as by an ``sg13g2_buf_4`` and every output drives 10 fF (``signoff/iguazu_ttd.limits.toml``), so a heavier load or a weaker driver needs a buffer next to the pin.
- In ``func`` the chip holds ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1.

Clocks
------

``clk`` (115 MHz, 8.695 ns) comes from the chip into the north edge at the centre.
The top's tree runs east and west along the band to its registers and to one ``clk`` pin on the north edge of each partition.
At both levels each SRAM hangs on an early branch about 0.8 ns ahead of the registers.
The tree builder balances the top's registers against the partitions' clock arrival.
``ring_clk`` (20 MHz, 50 ns) comes in at the west edge, asynchronous to ``clk``, and has its own small tree at the west end of the band.
Both clocks run at 50 ns in ``shift``.
The block generates and forwards no clock.
The insertion delays from the clock pins are in `Layout figures`_.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (control ring) are active low and asserted asynchronously, and each is released through a two-stage synchronizer in its own domain.
They carry no input delay, and every path from either pin is bounded by one core period with no hold check.

- Each reset must last at least four ``ring_clk`` cycles (200 ns) and four ``clk`` cycles, with both clocks running throughout. Outside a reset ``ring_clk`` may stop (Iguazu-TTD interface, Resets).
- The order of release is free. A reset of one domain alone neither replays nor invents a transfer, so the two may be released in either order or together.
- After ``rst_n`` rises, channel words and ``epoch`` are taken from the first cycle in which ``chK_in_ready`` is high. The edge at which it rises and the first ring frame served after ``ring_rst_n`` rises are given in Iguazu-TTD interface (Channel inputs, Resets).
- A core register access or a push over the ring must wait until RING_STATUS bit 0 reads 0, and is refused with err before that.
- ``thru_out`` keeps flowing during a core reset.

In ``shift`` the signal ``test_mode`` bypasses both synchronizers, so the chains see the reset pins directly, and the chip must hold both resets inactive for the whole shift.

Test mode
---------

The block has full scan with one clock domain a chain and chains of at most 900 flops (``SCAN_PLAN`` in ``flow/LEVEL/config.mk``).
Shift runs at 20 MHz with ``scan_en`` and ``test_mode`` at 1, and ``scan_en`` is also the test enable of the clock gates.
Only ``func`` and ``shift`` are timed.

=====================  ======================================  ========  ==============  ============================================
chains                 ports                                   clock     edge            length
=====================  ======================================  ========  ==============  ============================================
partition K, chain i   ``scan_in[4K+i]``, ``scan_out[4K+i]``   clk       south, under K  418, 418, 418 and 417 flops (run R26)
top, 4 core chains     bits 16 to 19                           clk       west            567, 567, 567 and 565 flops (run R26)       
top, ring chain        bit 20                                  ring_clk  west            278 flops, the ring domain (run R26)      
=====================  ======================================  ========  ==============  ============================================

A shift through every chain of both final netlists passed in simulation (runs R11, R15 to R20 and R26).
Scan leaves every register in a state of the test, so functional operation after a scan test starts with a core reset, which also makes every ring bank read again before a held word is used.

Supply
------

The chip's TopMetal2 grid, which runs east and west, lands on our TopMetal1 straps, the top's supply pins.
They run north and south over the whole die, 5.0 um wide, with 10.0 um between the VDD and the VSS strap of a pair, a pair every 60.48 um and an offset of 15.12 um (``flow/iguazu_ttd/pdn.tcl``).
The exact strap positions are in the top's GDS.
We draw nothing on TopMetal2.
The TopMetal1 straps join each partition from above at its Metal5 straps, which are the partition's supply pins.

The 3% static drop per rail is split into 1.5% inside a partition and 1.5% from the top's TopMetal1 to the partition pins, since the drops of the two levels add.
Both are measured with ideal supplies at the TopMetal1 straps, so the drop in the chip's grid down to them is not part of these figures.

Power
-----

The block's power for chip integration is sign-off's power check at typical (1.2 V, 25 C), with extracted parasitics, 115 MHz and all four channels streaming (plan, Power).
It is the sum of four partitions, each counted with its own sign-off run on the same workload, and the top's own cells.
The partitions' abstract Liberty views carry no power (the flow's timing models are written without it), so a power tool that reads the top with them gives the partitions nothing, and their figure must be taken from this note.

=============================================  =========  =========  =====
figure                                         partition  block      run
=============================================  =========  =========  =====
sign-off's workload (release 1.3)              63.3 mW    297.3 mW   R20
steady streaming (release 1.3)                 63.4 mW    297.6 mW   R21
ring writes counted by state, added            4.9 mW     19.5 mW    R21
sign-off's workload (power changes)            54.5 mW    261.5 mW   R24
steady streaming (power changes)               54.7 mW    262.1 mW   R24
sign-off's workload (run R26)                  54.7 mW    261.7 mW   R26
=============================================  =========  =========  =====

The power tool counts the ring writes at half their rate (plan, Power), so a supply plan should add the last row.
Not included: glitch power (the activity comes from a simulation without cell delays), the slow and fast corners, leakage at 125 C, the split between ``VDD`` and ``VDDARRAY``, and the saving while a channel is disabled.
The through bus's share (8.1 mW in run R21) follows the traffic on ``thru_in``, which the testbench fills with a random word every clock.

Through bus
-----------

``thru_in[143:0]`` enters at the west edge and leaves as ``thru_out[143:0]`` at the east edge after two register stages in the band, so ``thru_out`` in cycle n+2 equals ``thru_in`` in cycle n.
These registers have no reset, so the bus keeps flowing while our core is in reset.
The chip's front-end and modem must count the two cycles in their pipeline, and each side may take 3.9 ns of the period outside our pins.

Estimates
---------

- Both SRAM shapes have slow, typical and fast Liberty views in the kit (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m55C``), so no figure rests on a typical-only SRAM model.
  The SRAM fast view is characterized at -55 C and the standard cells at -40 C, so the fast corner pairs the two temperatures.
- The top is timed against the partition's abstract (LEF) and its Liberty views, written for each corner in a session of its own from the partition's final database and its extraction.
  The top's own slack, electrical and clock figures therefore estimate the paths through a partition, and the flat timing of both final netlists with their extraction is the measured figure.
- The top's tree is balanced to the insertion delay of the partition's slow view less a 0.25 ns margin, measured on run R18's layout (0.40 ns from run R15's, 0.65 ns from run R08's), and the top repairs hold to 0.12 ns, since the partition's fast view reads hold into its input registers 0.066 ns better than flat timing.
- The top's reset fan-out is sized so that no edge in it is slower than 0.3 ns at the slow corner at placement, since the partition's view gives the recovery at ``rst_n`` as one number taken at a sharp edge; the partition sizes its own fan-out from ``rst_n`` the same way (run R17).
- The partition's timing views carry its input requirements without the SDC's 5% derates: at ``rst_n`` the slow view asks 3.457 ns, and the partition's own timing 3.795 ns with the derates and 3.463 ns without them (run R24's layout). A chip STA that reads the views sees the partitions' inputs that much easier than flat timing does; on run R24's layouts flat timing failed on the reset recovery into ``u_channel1`` (-0.396 ns), and the partition now takes ``rst_n`` at 3.5 ns after its clock where it took 2.5 ns (``runs/r24_release_1_4.rst``); on run R26's layouts flat timing reads +2.283 ns there. The other input arcs were not compared.
- The top's wires over a partition's corridor and the partition's wiring below them are extracted apart in each level's sign-off and in flat timing. The own check ``make corridor-coupling`` extracts each level again with the other's wiring there as grounded shapes: on run R26's layouts the coupling moves the top's hold by -1 ps and no other slack of either level (``runs/r26_ring_reset.rst``).
- The top's drc and lvs read the partition as a black box judged by its own run, and the top's IR drop ends at the partition pins.

Layout figures
--------------

Slow corner and ``func`` unless noted, from the run record (``runs/r26_ring_reset.rst``), with revision 0.1.4 of the standard-cell Liberty; release 1.3's figures are in run R20's record and release 1.2's (revision 0.1.3) in run R18's.

==================================================================  ===========================================================  =====
figure                                                              value                                                        run
==================================================================  ===========================================================  =====
``clk`` pin to the top's registers (min / mean / max)               2.467 / 2.631 / 2.733 ns, skew 0.266 ns                      R26
``clk`` pin to the queue SRAM clock pins                            1.657 ns, 0.974 ns ahead of the top's registers              R26
``clk`` pin to the partitions' ``clk`` pins                         0.717 to 0.788 ns (each partition's entry)                   R26
partition ``clk`` pin to its registers (min / mean / max)           1.476 / 1.849 / 2.119 ns, skew 0.643 ns                      R26
partition ``clk`` pin to the ring SRAM clock pins                   1.125 ns, 0.724 ns ahead of the partition's registers        R26
partition boundary registers against the top's at their ports       +0.008 to +0.180 ns                                          R26
``ring_clk`` pin to its registers (min / mean / max)                1.195 / 1.250 / 1.355 ns                                     R26
port-register skew, partition (at most 0.5 ns)                      0.350 ns                                                     R26
clock-pin slew at typical (at most 150 ps)                          partition 122.4 ps, top 80.5 ps                              R26
setup WNS, partition                                                +0.223 ns                                                    R26
setup WNS, top on the partition's views                             +0.285 ns                                                    R26
setup WNS, flat                                                     +0.223 ns; +1.915 ns across the boundary                     R26
hold WNS, partition                                                 +0.045 ns fast                                               R26
hold WNS, top on the partition's views                              +0.116 ns fast, +0.260 ns slow                               R26
hold WNS, flat                                                      +0.136 ns slow, +0.045 ns fast; +0.074 ns across             R26
setup WNS in ``shift``, flat                                        +17.156 ns slow, +21.925 ns fast                             R26
static IR drop, partition (at most 1.5%)                            VDD 0.139%, VSS 0.143%                                       R26
static IR drop, top to the partition pins (at most 1.5%)            VDD 0.228%, VSS 0.273%                                       R26
==================================================================  ===========================================================  =====

Open items
----------

Release 1.3 is signed off in run R20 with revision 0.1.4 of the standard-cell Liberty, the kit's own copy (whole runs and release runs ``SIGNOFF PASS``), built from an empty build folder. The hand-off views (``make handoff-views``) were written from that build, the partition's Liberty and the top's characterized on revision 0.1.4.
Release 1.2 (run R18) was signed off with the flow platform's copy, revision 0.1.3; a chip STA with revision 0.1.4 sees its layouts miss setup by 0.181 ns at slow and hold by 0.027 ns at fast, so a chip that times with revision 0.1.4 takes release 1.3.
These items stand open, as the README lists them:

- The top's sign-off reads the partition's views, whose recovery and hold budgets at the partition's inputs are single numbers taken at the partition's own input edges; a chip STA that reads the views sees the top's figures, one that reads both netlists flat sees the flat ones.
- The queue SRAMs take the clock 0.911 ns ahead of the top's registers at slow (runs R19 and R20), against the plan's 0.8 ns; sign-off's setup and hold at the queue pass.
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on.
