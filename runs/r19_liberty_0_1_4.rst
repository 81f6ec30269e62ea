R19: the kit's standard-cell Liberty revision 0.1.4
===================================================

Releases 1.0 to 1.2 were built and signed off with the flow platform's copy of the standard-cell Liberty, revision 0.1.3.
The locked limits of both levels now name the three corners with the kit's own copy, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), and every stage of the flow and every own check reads it (commit 0b7a6d5; ``doc/plan.rst``, Standard-cell library).
Run R19 measured run R18's layouts against the new limits, traced each miss to its cause, and built the fixes.

What revision 0.1.4 changes
---------------------------

``scripts/liberty_compare.py`` lists the differences of the two files at each corner.
The cell set, the areas and every limit (max capacitance, max transition, fan-out) are unchanged.
At the slow corner 2,442 lines differ: each input pin's single capacitance becomes a range (``rise_capacitance_range`` and ``fall_capacitance_range`` on 199 pins), the timer takes the range's upper end for setup and its lower end for hold, 150 ``sdf_edges`` lines are new, 48 footprints are renamed (``BU`` to ``buf``, ``IN`` to ``inv``, ``DLY4`` to ``dlygate4sd3``), and the delay, transition and power tables of some cells move by 0.3% or less.
For the cells on the worst paths below:

.. code-block:: text

   cell                    pin capacitance range against 0.1.3's value     delay tables
   sg13g2_sdfrbpq_1        D -11.5% to +8.4%, CLK -7.7% to +6.3%           unchanged
   sg13g2_buf_1, _2, _4    A -8.8% to +7.3%                                unchanged
   sg13g2_nand2_1          A -13.7% to +12.8%, B -12.7% to +12.4%          unchanged
   sg13g2_nor2_2           A -12.0% to +14.6%, B -22.6% to +13.9%          unchanged
   sg13g2_nand4_1          A to D -13.9% to +12.8%                         -0.3% to +0.1%
   sg13g2_xor2_1           A -12.6% to +24.1%, B -13.7% to +13.3%          unchanged
   sg13g2_dlygate4sd3_1    A -4.6% to +5.1%                                unchanged

So the change is one of loads: a path with high fan-out of small gates slows by several per cent at slow, and a short path with small loads speeds up a little at fast.

Run R18's layouts with revision 0.1.4
-------------------------------------

``signoff run --only timing`` of each level (own ``--out``) and ``make flat-timing`` and the clock reports on run R18's build, with the new limits; the top's run read the partition's timing views of run R18, written with revision 0.1.3.

.. code-block:: text

   sign-off timing    setup (slow)                              hold (fast)   electrical
   ttd_channel        -0.163 ns, 10 of 3,544 endpoints, -0.717  +0.010 ns     pass (19 items)
   iguazu_ttd         -0.181 ns, 7 of 5,987 endpoints, -0.614   +0.055 ns     pass (19 items)
   (release 1.2 with 0.1.3: partition +0.065 / +0.042 ns, top +0.105 / +0.078 ns)

   flat timing        setup WNS    TNS       violations   hold WNS    violations
   func slow          -0.181 ns    -3.483    47           +0.137 ns   0
   func fast          +3.035 ns    0         0            -0.027 ns   11
   shift slow         +15.755 ns   0         0            +0.137 ns   0
   shift fast         +21.320 ns   0         0            -0.027 ns   11
   (release 1.2 with 0.1.3: func slow +0.078 ns, func fast hold +0.014 ns)

No slew, capacitance or fan-out limit fails at either level. The failing endpoints by class and path group:

- Setup, group ``clk``, top: ``u_queue/occupancy`` (bits 14 to 17 and 23 of the count), 7 endpoints.
- Setup, group ``clk``, partition: the Farrow coefficient registers ``c3[17]``, ``c3[18]``, ``c1[18]``, ``c1[19]`` of ``u_interpolator``, 10 endpoints; in flat timing the same registers of all four partitions (40 endpoints).
- Hold, group ``clk``, flat only: 11 input registers of ``u_channel2`` (``input_word[7]`` to ``[14]``, ``[28]``, ``[32]``, ``[34]``) from the top's ``ch2_in_data`` ports, in both modes.

The worst path of each class, stage by stage (slow corner for setup, fast for hold):

.. code-block:: text

   top setup -0.181 ns: u_regs/command_pending -> u_queue/occupancy[16]
     command_pending/Q (sdfrbpq_1)                    0.43   2.81
     u_regs/fanout2590, fanout2589 (buf_1)            0.85   3.66
     u_regs/_0558_ nand2_1, _0559_ inv_1, _0560_ nand2_2   0.92   4.57   write strobe and command decode
     fanout4270/X (buf_2, 8 loads, 354 fF)            0.81   5.38
     u_regs/_0563_/Y (nor2_2, 7 loads, 111 fF)        1.01   6.39   stop
     u_queue/_0660_ ... _0711_ (14 gates)             1.59   7.98   flush, eligibility, round-robin pick
     u_queue/fanout1690 (buf_1), _0728_ nand3_1       1.25   9.23   taken
     u_queue/_0947_ ... _0966_ (7 gates)              1.22  10.44   occupancy update
     required 10.264 (clock 8.695 + capture latency 1.83 - uncertainty 0.26)

   partition setup -0.163 ns: u_window/bank_data[67] -> u_interpolator/g_component[0].g_polyphase[0].c3[17]
     bank_data[67]/Q (sdfrbpq_1, 175 fF)              0.97   2.94
     fanout7028 (buf_4, 8 loads, 203 fF)              0.56   3.49
     u_window/_1214_ nand2_1, _1216_ nand4_1 (6 loads)   0.96   4.45   tap selection
     u_interpolator/_4828_ ... _8774_ (34 gates)      5.68  10.13   tripled taps and the coefficient's sum
     required 9.966

   flat hold -0.027 ns: ch2_in_data[10] -> u_channel2/input_word[10]
     launch: port budget counts from u_band1/sample_data[33]/CLK at 0.908 ns
     input1148 (buf_1), u_channel2/hold6808 (dlygate4sd3_1) and input gates   0.35   1.259
     capture: u_channel2/input_word[10]/CLK at 1.328 ns; with hold time, 0.05 ns uncertainty and pessimism removal 1.286

In the top's sign-off the same hold path reads +0.057 ns on the partition's view, and in run R18 with revision 0.1.3 +0.080 ns against +0.014 ns flat: the view reads hold into the partition's input registers 0.066 ns better than flat timing of the same layouts.

Causes and fixes
----------------

The top's queue occupancy
~~~~~~~~~~~~~~~~~~~~~~~~~

Of the path's 8.07 ns, 3.58 ns lay between ``command_pending`` and the ``stop`` lines: the write strobe's decode, a two-drive fan-out buffer of the flow's repair on 354 fF (0.81 ns) and the ``nor2_2`` that forms ``stop`` on 111 fF (1.01 ns).
``stop`` reaches the queue's flush, its eligibility and round-robin pick, and the occupancy update in the same clock.
The register file now decodes STOP and ARM as it captures the command, into registers of their own (commit b58cb90); every output is the same cycle for cycle.
``scripts/rtl_equiv.sh 0b7a6d5 ttd_core_regs`` proves it (482 equivalences matched by register name and proven by induction), and fails on a copy where ARM no longer yields to STOP (4 unproven).
The top's testbench, coverage, mutants and faults pass (``signoff run --only bench,coverage,mutants,faults``, 4 minutes 45 seconds).

The partition's Farrow coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path's 8.17 ns hold the window register's clock-to-output into 175 fF (0.97 ns), a fan-out buffer (0.56 ns), the one-hot tap selection (0.96 ns, a ``nand4_1`` on six loads, the largest NAND4 of the library) and 5.68 ns of tap arithmetic: the tripled taps, which each coefficient shares, and the coefficient's own sum.
Every coefficient was rewritten as one sum of shifted taps, so that Yosys builds one carry-save tree and one carry-propagate adder for it (commit fdd4a0a, proven equal with 2,216 equivalences).
Synthesized alone with the flow's settings it gained 0.28 ns and cost 17% more coefficient logic.
Built in the partition it lost (trials below): the window's taps now fed many more adder inputs, and ABC's area mapping turns every final adder into a chain of about 16 gates.
It was reverted (commit 0308c5c).
ABC's delay script, tried once on the partition, added 73,000 um2 of synthesized logic (utilization 74% to 82% at placement) and was not pursued.

The partition's global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition built with revision 0.1.4 alone (commit 0b7a6d5) overflowed global routing 3,366 times, all over banks 2 and 3 (2,624 of them in gcells of no vertical capacity, on the nets ``u_window/bank_data`` and ``taps``).
Over the banks Metal2 and Metal4 are blocked, so every net between the north band and the lower bands must pass through the 60 um side strips, 306 tracks in all.
With revision 0.1.4 the timing-driven placer took up to 447 of the window's gates south of the north band, towards the pins of banks 0 to 2, and bank 3's data registers went with them, so that bank 3's data crossed the banks twice:

.. code-block:: text

   nets across banks 2 and 3 (pins below and above them), at placement
   run R18, revision 0.1.3                                   238   global route 0 overflow
   revision 0.1.4, commit 0b7a6d5                           313   global route 3,366 overflow
   the same placement, window moved north (first form)      318
   the same placement, window, stray Farrow cells and
     bank 3's data registers moved north                    251
   run R19's build (commit 0308c5c)                          202   global route 0 overflow

A placement region for the window made the global placer count 108,864 um2 of fixed area in a 36,723 um2 region and diverge (``GPL-0305``); a region over the whole north band would have closed it to the trajectory, bank 3's access logic and the output registers.
After global placement the partition now moves each cell of the window, the interpolator and the trajectory that lies south of the north band, and bank 3's data registers, straight north into a 20-row slab above bank 3's access rows, and the legalizer settles them (``flow/ttd_channel/post_global_place.tcl``).

Partition trials at one commit, routed, with sign-off's extraction read by the first ECO round:

.. code-block:: text

   commit 081d4a3 (coefficient sums)    global route -0.152 ns    routed +0.14 ns setup, -0.01 ns hold   990,682 um2
   commit 081d4a3, coefficients before  global route -0.109 ns    routed +0.19 ns setup, +0.01 ns hold   979,924 um2
   (synthesized area with the macros; global-route slack is the flow's estimate with revision 0.1.4)

The top's clocking and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Partition clock margin, 0.40 to 0.25 ns (``PARTITION_CLOCK_MARGIN``): on run R18's layout the boundary registers sat 0.21 to 0.33 ns after the top's registers at their ports; flat hold at fast read -0.027 ns into ``u_channel2`` and +0.101 ns from the partitions into the top. Half the difference is 0.064 ns at fast, 0.15 ns at slow.
- Hold margin at the top, 0.05 to 0.12 ns (``HOLD_SLACK_MARGIN``): the partition's view reads hold into its input registers 0.066 ns better than flat timing of the same layouts with the same library (run R18, 0.1.3: +0.080 against +0.014 ns).
- The queue SRAM branch: runs R17 and R18 built the same branch of four delay cells (run R18's record had counted three; its clock-tree log and final database hold four) for a lead of 0.832 ns by the estimate, and their extractions read 0.886 and 1.050 ns. The branch now aims 0.1 ns later (``MACRO_CLOCK_LEAD_MARGIN`` -0.1), which centres that spread on the plan's 0.8 ns.

The flow's electrical result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run R18's global-routed top (``5_1_grt.odb``) already broke the slew and capacitance limits by the flow's own estimate: ``u_queue/write_slot[3]`` drove 0.704 pF of wire from a ``sdfrbpq_1`` (4.50 ns of slew), through a long-wire buffer that sat at the far end.
The flow repairs slew and capacitance before its timing repair, power recovery and antenna repair at global routing, and the later steps leave such nets.
A second ``repair_design`` on that database inserted 15 buffers and left no violation.
Both levels now repeat the flow's repair on the final global routes, repair hold again and route the changed nets again (``flow/common/post_global_route.tcl``). Run R19 called the flow's helpers there, which pass the platform's footprint matching only in the stages before global routing, so its repair ran without it; comparing each level's clock-tree and global-route databases, no delay cell changed its cell. The repair now asks for footprint matching itself (after run R19), so that no delay cell can become a buffer.

Run R19's build
---------------

Run R19 built commit 0308c5c with ``make signoff`` (``SIGNOFF_FLAGS`` at its default, ``--record``) in a fresh working tree of the repository whose build folder began empty, started 17:28 UTC.
Four earlier starts were discarded: at commit 1357397 (stopped when its placement showed 303 nets across banks 2 and 3), at commits ab43c24 and 62e0d3d (the new placement script failed on a bracket and on the floorplan's macro halo, which the flow does not hand to the placement stage; commits 62e0d3d and 081d4a3 fix them) and at commit 081d4a3 (stopped after its partition, which carried the coefficient sums, once the trial below had shown them worse).
Threads: four up to the clock tree, eight for routing, finish and the ECO rounds, eight sign-off jobs; the same counts as runs R16 to R18.

Partition
~~~~~~~~~

Built whole from 17:28 to 18:13 UTC.

.. code-block:: text

   north band:     531 cells moved north after global placement; 202 nets across banks 2 and 3
                   at placement (run R18: 238)
   global route:   0 overflow (Metal2 58.8%, Metal3 39.7%, Metal4 23.2%); -0.109 ns by the flow's estimate
   detailed route: 0 violations, 0 antenna violations (12 minutes)
   ECO rounds:     before the first +0.19 / +0.01 ns (setup / hold, sign-off's extraction);
                   the first round's upsizing left hold at -0.14 ns, which the second repaired (30 hold buffers)

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record

   setup/func/slow   +0.240 ns (u_window/bank_data[83] to u_interpolator/...c3[16]); run R18 with 0.1.4: -0.163 ns
   hold/func/fast    +0.033 ns (seg_data[32] to u_trajectory/segment[32])
   clocks            clock slew 71.0 ps at typical; port-register skew 0.464 ns at slow (at most 0.5; run R18 0.314 ns)
   electrical        worst slew u_bank3/u_macro/A_ADDR[3] 0.592 ns (at most 0.595), worst load 296.1 fF (at most 300)
   ir                VDD 0.150%, VSS 0.146%; drc 862 rules, no marker; antenna, lvs, routing pass
   synthesized       32,092 cells, 30,605 logic cells; 75.3% of the core by placed cells and macros
   mutants           28 of 30 caught; survivors as before (c2 and sample never reset)

The port-register skew rose from 0.314 to 0.464 ns. Its port register furthest from the mean is bank 3's data register ``bank_data[114]``, clocked at 1.317 ns against the mean of 1.782 ns, one of the registers that the north band's move placed anew; why the tree reaches it so early is not traced. It passes the specification's 0.5 ns with 36 ps to spare.

Top
~~~

Built whole on the partition's views from 18:13 to 19:25 UTC.

.. code-block:: text

   clock tree:     Partition clock: 0 delay buffers removed, top registers at 2.584 ns against 2.668 ns
                   (partition pin 1.093 ns + the view's insertion 1.825 ns - margin 0.250 ns; run R18: 2 removed,
                   insertion 1.673 ns); SRAM branch of 3 delay cells, lead 0.763 ns at placement; 697 hold buffers
                   (run R18: 434)
   antennas:       1,160 diodes at the partitions' pins, 2,428 at gates more than 150 um from their drivers
   global route:   0 overflow (Metal2 44.1%, Metal3 54.8%, Metal5 37.7%); 13 antenna violations repaired to 0
   last repair:    9 slew and 12 capacitance violations found, 14 buffers, then 17 hold buffers
   detailed route: 0 violations after the last pass (31 minutes); 9 nets over the antenna ratio (run R18: 8)
   ECO round:      before it +0.12 / +0.11 ns (setup / hold, sign-off's extraction); 24 pins over the slew
                   limit and 11 over the capacitance limit; 26 cells changed, 11 drivers upsized,
                   3 capacitance buffers; antennas repaired to 0 (about 27 minutes)

The top's whole sign-off run in ``make signoff``, 19:25 to 20:41 UTC, and the same figures from an earlier run of sign-off's timing and electrical groups alone (own ``--out``, 19:27 UTC), which the own checks below read:

.. code-block:: text

   SIGNOFF PASS iguazu_ttd: 31 passed; not applicable: frozen, rebuilt, record
   setup/func/slow   +0.143 ns (u_band1/sample_valid to u_beam/g_component[3].sum[18]); R18's layout with 0.1.4: -0.181 ns
   hold/func/fast    +0.107 ns (u_channel1/smp_out_valid to u_band1/sample_valid)
   electrical        worst slew u_queue/u_queue_sram_high/u_macro/A_DIN[11] 0.531 ns (at most 0.595),
                     worst load 282.4 fF, worst fan-out 6
   clocks            clock slew 79.3 ps at typical; port-register skew 0.064 ns at slow
   ir                VDD 0.263%, VSS 0.320% (run R18: 0.226%, 0.288%); drc 590 rules, lvs, antenna, routing pass
   goals             die 6.538 mm2, latency 18 cycles, 2 beam samples per clock
   mutants           29 of 30 caught (survivor: u_channel2.u_trajectory.d2 never reset), control 19 of 20

The queue occupancy count no longer appears among the top's worst paths.

Own checks on run R19's layouts, run from a second working tree at the same commit on the same build (the top's parasitics and netlist from the run above):

.. code-block:: text

   flat timing      func slow   setup +0.143 ns (across the boundary +0.731), hold +0.238 ns
                    func fast   setup +2.934 ns, hold +0.027 ns (across the boundary +0.075 ns)
                    shift       setup +14.463 ns at slow, +20.845 ns at fast; hold as in func
                    (R18's layouts with 0.1.4: func slow setup -0.181 ns, func fast hold -0.027 ns)
   flat twin        failed on the missing parasitics, the injected slow path and the all-levels reference
   corridor         PASS: plain extraction equal to sign-off's (512.958 pF at the top, 223.763 pF in the
                    partition at slow); with the context the top's setup +0.142 ns (-1 ps) and hold +0.023 ns
                    (-4 ps), the partition unchanged in every instance
   clock report     top registers 2.444 / 2.623 / 2.745 ns; queue SRAM clock pins 0.911 ns ahead (run R18:
                    1.050 ns); ring SRAMs 0.773 to 0.777 ns ahead of the partitions' registers; the partitions'
                    boundary registers -0.087 to +0.055 ns from the top's registers at their ports
                    (run R18: +0.209 to +0.323 ns)

   corridor twin    failed as it must: with the plates and 5 times the capacitance on every class net the
                    partition's setup read -8.299 ns (coupling -8.539 ns) and the top's through bus -3.642 ns
   scan shift       every chain of both levels' final netlists; both twins failed
   four-state       both levels; both twins failed
   targets          partition: 51.9% of its rows by the synthesized logic (389,169 um2), no fill above
                    Metal5; its twin failed. The top's target check needs its sign-off's reports (below).

The corridor's coupling by class at the top (nominal extraction):

.. code-block:: text

   class                 nets   over the corridor   capacitance change   worst net   setup slow   hold fast
   through bus           1,454  20                  +208.9 fF (+0.16%)   +18.5 fF    +2.909       +0.128
   segment data            957  21                   +84.9 fF (+0.09%)   +14.0 fF    +2.527       +0.132
   samples                 802  15                   +56.6 fF (+0.11%)    +8.1 fF    +0.543       +0.075 to +0.073
   other top nets           26  26                  +136.3 fF (+1.96%)   +18.7 fF    +0.491 to +0.488   +0.198
   partition, under it   5,174  (each instance)     +93.6 to +306.1 fF    +1.8 fF    +0.828       +0.033

The flow's result still broke the electrical limits before the ECO round, on other nets than in run R18 (``u_queue/write_slot[3]`` is repaired now).
The worst were three of the ring's outputs (``u_ring/ring_out_data[1]`` drove 0.82 pF by global routing's estimate, 5.4 ns of slew): the net's long-net diode, placed before global routing beside the far gate, stayed on the driver's side when the flow's repair split the net with a long-wire buffer, so the driver still drove the wire out to the diode.
A trial on run R19's clock-tree database placed the long-net diodes after the last repair instead: global routing still had no overflow, but the report after it showed at least 26 pins over the slew limit on other nets (up to 4.6 ns, ``u_ring`` and ``u_beam`` nets with diodes), so the change was not kept. A second trial joined each long-net diode back to its gate's net after the flow's repair (213 diodes had been left on the wrong net); the flow's next repair then stopped with ``EST-0104`` (inconsistent parasitics state), whether the pins were moved in the database or through the timer's netlist commands, and that change was not kept either. The ECO round remains the step that meets the limits.

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (run R18) was judged with revision 0.1.3, run R19 with 0.1.4; each column is its own run's layout.

.. code-block:: text

   figure                                        release 1.2, 0.1.3    run R19, 0.1.4
   partition setup (slow)                        +0.065 ns             +0.240 ns
   partition hold (fast)                         +0.042 ns             +0.033 ns
   partition port-register skew (slow)           0.314 ns              0.464 ns
   partition clock slew (typical)                130.3 ps              71.0 ps
   partition power                               62.663 mW             63.331 mW
   partition wire                                1,247,700 um          1,211,085 um
   top setup on the views (slow)                 +0.105 ns             +0.143 ns
   top static IR drop (VDD / VSS)                0.226% / 0.288%       0.263% / 0.320%
   top hold on the views (fast)                  +0.078 ns             +0.107 ns
   flat setup (func, slow)                       +0.078 ns             +0.143 ns
   flat hold (func, fast)                        +0.014 ns             +0.027 ns
   queue SRAMs ahead of the top's registers      1.050 ns              0.911 ns
   boundary registers against the top's          +0.209 to +0.323 ns   -0.087 to +0.055 ns
   top hold buffers at the clock tree            434                   697

What did not run, and what is open
----------------------------------

- The top has no release run in run R19, and no hand-off views were written from its build.
- ``make signoff`` ran its own checks after the top's sign-off and ended at 21:05 UTC with every step passing (``build/signoff_logs/summary.txt``: the two sign-off runs, flat timing, the corridor check, the clock reports, scan shift, four-state and the target checks of both levels, each twin failing as it must).
- Before the top's whole run ended, the own checks were run separately on the same layouts: flat timing and its twin, the clock reports, the corridor check and its twin, scan shift and four-state at both levels with their twins, and the partition's target check with its twin (all as listed above). The top's target check needs the top's sign-off reports and ran only in ``make signoff``, where it passed.
- Release 1.3 is not made: it needs the top's release run and the hand-off views of one build. Commit 9e42727 changes the last repair at global routing after run R19 (footprint matching), so the release is built again.
- The flow's result before the top's ECO round still breaks the slew and capacitance limits (24 and 11 pins).
