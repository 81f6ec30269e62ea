Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it and were given only the requirements and the plan.
Each row below is a fault that a worked case showed, with the fix that the specification now carries and the test or run that covers it.
A later review of the plan added rows P1 to P4, and a review of the changed floorplan rows F1 to F6.
That review read a plan with 787.2 um partitions and a 200.34 um band; the outline built in runs R12 to R16 (806.4 um partitions, a 264.6 um band) followed from its findings F1 and F4 and from run R12's routes.
The outline of run R17 (the partitions' corridor, 10.08 um gaps, a routing strip and a 54-row band) was reviewed again by a reviewer who had no part in it and was given the requirements and the changed plan, which added rows G1 to G8; the built outline has a 56-row band over a 30.24 um strip and no rows north of the queue macros, after findings G1 and G3.
The changes for the kit's standard-cell Liberty revision 0.1.4 (its section of the plan, the register file's STOP and ARM registers, the partition clock margin, the top's hold margin and SRAM branch, the partition's north band and the last electrical repair) were reviewed by a reviewer who had no part in them and was given the requirements and the changed plan, which added rows H1 to H9.
The power changes (plan, Ring read and Clock gating) were reviewed the same way, which added rows J1 to J4; the reviewer worked steady streaming, advances of one to four and zero, bank boundaries, the ring wrap, jumps, disables, resets, scan shift, DMAX and the gated registers through the plan and found the rest to hold.
"Covered by" names the check as it stands in the repository; a row whose check has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Ring macros turned by 90 degrees put their 112 Metal4 supply bars parallel to the Metal5 straps, so the straps join them only by chance, and put 0.26 um Metal2 pins on a vertical edge.
     - serious
     - Macros stay R0 or MX, stacked in two facing pairs with south, middle and north logic bands and 35 um side strips; partition about 755 x 1,640 um.
     - Floorplan check in CI (macro orientation R0 and MX, runs R02 and R03); ``signoff`` grid and macros checks and IR at the partition, passing in runs R11, R12, R15 and R16 (VDD 0.091%, VSS 0.084% in runs R15 and R16).
   * - R2
     - After reset a channel started at D0 = 1,955 reads positions never written, for about 860 clocks with ``beam_out_valid`` high; the macro model gives X, silicon stale data.
     - serious
     - A saturating count of words written since reset; older taps read as zero in RTL and model.
     - Testbench run ``extremes`` (start at DMAX right after reset, early taps zero as the model says); gate-level runs from random starts in ``signoff`` (``gatesim``), passing at both levels in runs R12, R15 and R16.
   * - R3
     - Disabling channel 2 with I = +12,000 froze its gated output with valid high, adding a constant 12,000 times the gain to the beam.
     - serious
     - Gate only read, window, Farrow and output; writes and trajectory stay on the free clock; the beam counts a channel only when its applied enable was 1 in cycles m+1 to m+9.
     - Testbench run ``gating`` (disable and enable in mid-traffic, beam checked every cycle).
   * - R4
     - After an odd number of pushes a core reset alone made the core take the held word again, and a ring reset alone made it execute a write of reset values; a push during core reset overwrote held data.
     - serious
     - Toggle handshakes with held data; a reset never clears the other domain's flops; each side masks its detector while the other domain is in reset; transfers during core reset or while busy are refused with err; each reset lasts at least four ``ring_clk`` cycles.
     - Testbench runs ``sweep_core`` and ``sweep_ring`` (each reset alone at every ring cycle of a push and its reply), ``resets`` (both together at minimum length from a random state) and ``ring`` (pushes and core writes during core reset answered with err), ``holds`` (a late response is given to no refused frame; fault ``late_response_taken``); ``signoff`` crossings, passing at both levels in runs R12, R15 and R16.
   * - R5
     - Two queue macros left a strip of 33 to 63 um in a 210 um band, where about 600 scan flops, the ring slave and hold cells needed 85 to 161% of the 50% budget.
     - serious
     - Band of about 300 um with a 140 um strip under the queue macros; partition scan ports on the south edge; die about 3,120 x 2,000 um.
     - Run R03: the top placed on the 302.4 um band; its own logic takes 30.6% of the band's free area, so the band has room to spare. Global-route overflow is not measured yet.
   * - R6
     - A start from D = 0 to D0 = 1,000.25 advances the read by 2 − 1,000, so p − 1 is not in the previous read and an accumulated pointer stays 1,000 samples off; a rate of 1.5 samples a clock gives advances of 0.
     - moderate
     - p computed afresh every clock; d1 clamped below one sample a clock; tap p − 1 zero with the jump event when it was not read; arming loads D0 before the epoch.
     - Testbench runs ``segments`` (first start, non-continuous D0, restart after underrun) and ``extremes`` (rate beyond one sample a clock).
   * - R7
     - A registered ``rst_n`` at the band and the partition let ``ch_in_ready`` fall two edges late, so two words per channel were accepted in reset.
     - moderate
     - ``rst_n`` goes from the top's synchronizer straight to every partition flop.
     - Testbench check that ``chK_in_ready`` is low in the first clock of every reset, in every run; recovery and removal timing in ``signoff``, passing at both levels in runs R12, R15 and R16; flat timing across the hierarchy missed the core reset's recovery into the partitions by 0.189 ns in run R15 and passes it by 1.002 ns in run R16, with the top's reset fan-out sized (``flow/iguazu_ttd/reset_drive.tcl``).
   * - R8
     - At zero delay the pair (2k, 2k+1) needs samples up to 2k+2, written one clock after word k, so the read is one clock later than the table showed.
     - moderate
     - Latency table corrected to 18 clocks with the look-ahead stage; 2 clocks spare against the limit of 20.
     - Testbench figure ``latency_cycles`` against the model's latency, at integer crossings and ring wrap.
   * - R9
     - DIN hold is 1.034 ns at the slow corner (0.396 ns fast); with 0.26 ns clock-to-output and the SRAM clock 0.4 ns early, all 128 DIN pins of a partition missed hold by 0.43 ns, and the queue macros had no early branch.
     - moderate
     - Every SRAM, the queue macros included, on an early clock branch about 0.8 ns ahead at the slow corner; delay cells for the rest.
     - Clock plan in ``doc/plan.rst``; run R04 shows the stock tree without the early branch (520 hold buffers, hold repair costing setup on the SRAM address); hold at both corners in ``signoff`` and the skew script's measured offset: 0.53 ns in the partition in run R07, 0.82 ns in the partition and 0.99 ns at the queue macros in run R09, 0.74 ns and 0.92 ns in run R11 (``make clock-report-LEVEL``, slow corner); in run R12 0.87 ns in the partition, but the queue macros, moved to the band's west end, were clocked 0.10 ns after the top's registers and missed hold by 0.305 ns at their read address; with the branch's delay cells ahead of its root buffer, 0.70 ns in the partition and 0.92 ns at the queue macros in run R15, with hold passing at every corner at both levels; 0.68 ns and 0.99 ns in run R16, with flat hold across the boundary passing.
   * - P1
     - With Dint = 10 and frac = 0.25 the window p − 1 to p + 2 centred on p to p + 1 gives x(p + 0.25), a delay of 9.75, and the delay jumps by two samples as D crosses 11; a model written from the same text agrees, so the tests pass.
     - serious
     - Polyphase j interpolates at 2m + j − D on the taps a + 1 to a − 2 with a = 2m + j − Dint, evaluated from a towards a − 1, so frac = 0 returns tap a exactly; window and latency unchanged.
     - Model test against a floating-point delay-and-sum; testbench run ``window`` (a ramp at D = 10.25 and while D climbs through 11).
   * - P2
     - A ring reset that clears core-side synchronizer flops asynchronously while ``clk`` runs makes their XOR pulse, so the queue's write enable can take an invented push or go metastable; a reset between the two row writes of a push zeroes the second row.
     - serious
     - Held data without reset; toggles reset only in their own domain; the other domain's reset synchronized and used to mask and track synchronously; the toggle has one flop more than that reset synchronizer.
     - Testbench runs ``sweep_core`` and ``sweep_ring``; ``signoff`` crossings, passing at both levels in runs R12, R15 and R16. Zero-delay simulation cannot show the asynchronous pulse itself, so the synchronizer structure, judged by the crossings check, is what covers it.
   * - P3
     - A push to a full queue had no outcome: waiting locks the ring out (the arm that would free a slot is refused), not waiting overwrites an unplayed segment.
     - moderate
     - The handshake always completes; the segment is dropped, the queue unchanged, the drop bit and sticky flag set; occupancy readable in STATE.
     - Testbench run ``segments`` (33rd push).
   * - P4
     - After an underrun a late segment restarts the channel with no time reference, so it never realigns with the other three.
     - moderate
     - On underrun the delay holds, the queue is flushed and pushes are dropped until STOP; software then reloads, arms and starts the channel with the next epoch.
     - Testbench run ``segments`` (underrun, drop, STOP, push, arm, epoch).
   * - F1
     - The band's 49.8% counts the 22.68 um south strip, which lies 1,770 um from the band and holds only the south port buffers; on the rows of the gap, the band and the north strip the top's logic takes 57.3%, and west of the beam region, where the ring slave, the register file, the time base, the queue's control and the first through-bus stage must fit, about 169,000 um2 remain.
     - serious
     - The target counts every row of the top, as the specification's die-area limit for the top does. The band of 53 rows then failed global routing for want of east-west tracks (F4), so runs R12 to R16 built a 70-row band at 36.1%, a listed miss; run R17 gave the east-west buses the partitions' corridor and a routing strip without rows, and the top's logic takes 50.6% of its rows (G1).
     - The target check (``make targets-iguazu_ttd``, failing at 36.1% in runs R15 and R16, passing at 50.6% on run R17's layout and in run R18, release 1.2); run R12's and run R17's placements and global routes (``runs/r12_new_outline.rst``, ``runs/r17_area_recovery.rst``).
   * - F2
     - The partition's 51.9% counts the blocked rows beside the banks; on the rows that take cells the logic fills about 59%.
     - moderate
     - No change: the specification's die-area limit for the partition counts those rows too, and a partition at 52% of its placeable rows would exceed that limit. The north band held 59% of its rows in run R11 and routed clean.
     - Global and detailed routing of the partition in runs R12 to R16 (no overflow, no routing violation, sign-off ``routing`` passing in runs R15 and R16).
   * - F3
     - A copy of the applied gain loaded from the time base's applied register takes the new gain one edge late, so beam word k − 12 after an epoch in cycle k comes out with the old gain; a copy built like the original may be merged with it by synthesis.
     - moderate
     - The copy loads from the buffered ``GAIN`` with the time base's start pulse, as the original does. The copies sit in separate modules of the hierarchical netlist, which keeps them apart: 16 flops in each of ``u_time_base`` and ``u_beam`` in run R12's synthesis, and from run R13 on one copy for each beam component (``ttd_gain_copy``, four instances in ``u_beam``) beside the time base's.
     - Testbench (every run compares each beam word with the model, gain changes at an epoch included); ``signoff`` equivalence.
   * - F4
     - Beside the queue macros only Metal5 passes over them and Metal3 runs below and above them, about 500 to 630 tracks, against about 500 nets that must pass there, the queue's write data and addresses included.
     - moderate
     - Confirmed by global routing: bands of 53 and 58 rows overflowed 12,885 and 6,387 times beside the macros with the macros at the west end, and splitting the macros between the band's ends spread the queue's control (22 ns of setup missed at placement). Runs R12 to R16 built a 70-row band; run R17 added the partitions' Metal5 corridor and a routing strip, measured by the track budget (``scripts/track_budget.py``).
     - Global-route overflow of run R12's top (``runs/r12_new_outline.rst``).
   * - F5
     - A beam region of the band's full height would cover the band-register rows of partitions 2 and 3.
     - minor
     - Every band region starts above the band registers' nine rows.
     - Floorplan script (``flow/iguazu_ttd/macros.tcl``); legalization of the top in runs R12 to R16 (sign-off ``placement`` passing in runs R15 and R16).
   * - F6
     - A clock buffer every 200 um cannot stand inside the 439.54 um blocked strip beside a bank pair, so the tree's buffers are legalized into the bands and move the SRAM lead.
     - minor
     - First no change, on the view that one unbuffered segment beside a bank pair drives its loads within the slew limit. Run R12 showed otherwise (357 ps of clock slew at three middle-band registers, port-register skew 0.566 ns), so after the tree the partition now repeats each wire that reaches registers more than 150 um away and moves late branches up the tree (``flow/common/clock_reach.tcl``, ``doc/plan.rst``, Clock plan).
     - Sign-off ``clocks`` at the partition: failed in run R12, passed in runs R14, R15 and R16 (clock slew 119.8 ps at typical, port-register skew 0.392 ns at slow in runs R15 and R16); ``make clock-report-ttd_channel``.
   * - G1
     - The top's 51% counts the south strip's 6 rows, which take only port buffers 1.7 mm from the band; on the rows the top's logic can reach it takes about 59%, while 18.8 um of the height that the die-area limit allows stayed unused and 10 rows' height went to the strip.
     - serious
     - The target counts every row of the top, as for the partition (F1, F2). The band took two of the strip's rows (56 rows over a 30.24 um strip), which puts the top's logic at 50.6% of its rows at placement with the global route still converging; the unused height stays as margin on the die-area limit.
     - Run R17's trials at global route (``runs/r17_area_recovery.rst``); the target check (``make targets-iguazu_ttd``) on run R17's layout and in run R18 (``runs/r18_release_1_2.rst``).
   * - G2
     - The partition's 51.9% counts the rows under the placement blockages beside the banks; 52% of its placeable rows would take about 110 um more height and put the die near 6.9 mm2.
     - moderate
     - No change, as for F2: the specification's die-area limits count those rows, and the two targets cannot both hold on placeable rows at the measured logic. The plan states the 59% on the rows that take cells.
     - Partition sign-off in runs R17 and R18 (``routing``, ``placement``, ``slack`` pass).
   * - G3
     - No Metal4 strap crosses the queue macros, so rows north of them are fed along 1,492 um of Metal1 rail (about 458 ohm); 0.28 mA in one row there takes the whole 1.5% share.
     - moderate
     - Those rows are cut back to the macros' halo (``flow/iguazu_ttd/rows.tcl``); 77 cells had been placed there in the 54-row trial.
     - Sign-off ``ir`` and ``grid`` at the top in runs R17 and R18 (VDD 0.226%, VSS 0.288% in run R18); the floorplan stage's supply check.
   * - G4
     - The routing margin rests on global routing getting all of Metal5 and 85% of Metal3, which the plan did not state; a 30% reserve on Metal5 would put the worst cut near 0.84.
     - moderate
     - The plan states the shares and why (global routing counts Metal5 at 7 of 17 tracks where Metal4 below is obstructed); the outline is accepted on its detailed route and sign-off, not on its global route alone.
     - Run R17's top: detailed route to 0 violations in 14 minutes; sign-off of its final database before the ECO round (``slack``, ``routing``, ``drc``; ``runs/r17_area_recovery.rst``). Run R18's top: detailed route to 0 violations in 16 minutes, and its whole sign-off after the ECO round passes (``runs/r18_release_1_2.rst``).
   * - G5
     - The partition clock margin of 0.40 ns was measured on run R15's outline; both levels have changed, and flat hold across the boundary had +0.07 to +0.13 ns after that balance.
     - moderate
     - No change before measurement: the margin stays 0.40 ns, and flat timing on run R17's extracted layouts measures the boundary in both directions at both corners.
     - ``make flat-timing`` and ``make clock-report-iguazu_ttd`` on run R17's layouts: flat hold +0.027 ns at fast across the boundary, boundary registers +0.22 to +0.32 ns after the top's; in run R18 +0.014 ns (the top's channel input ports into ``u_channel2``) and +0.21 to +0.32 ns; the margin is listed open in the README.
   * - G6
     - The plan put the ``ring_clk`` tree at the band's west end, while the ring slave now sits beside the queue macros' east end, about 1.5 mm from the pin.
     - minor
     - The plan now says where the tree runs; its paths have 25 ns budgets.
     - Sign-off ``slack`` in mode ``func`` for ``ring_clk`` and ``clocks`` at the top in runs R17 and R18.
   * - G7
     - The plan said the side margins carry no top wire, but only the channels between partitions are obstructed.
     - minor
     - The plan now says that the side margins hold no cell and are open, so nets may drop into the corridor there.
     - The target check's channel keep-out (channels only).
   * - G8
     - The queue macros' 47 um supply bars meet a Metal5 strap pair of the 80.64 um pitch only while the macros' south edge lies between about 1,813.7 and 1,858.8 um; a band 5 rows taller would leave them unconnected.
     - minor
     - The plan states the range; the built outline keeps the macros at 1,839.97 um.
     - The floorplan stage's connectivity check on each supply net; sign-off ``grid`` and ``ir`` in runs R17 and R18.
   * - H1
     - Every figure behind the changes for revision 0.1.4 came from run R18's layouts, built with revision 0.1.3, and no build held all the changes together.
     - serious
     - Run R19 builds every change at one commit from an empty build folder (``make signoff``).
     - Run R19 (commit 0308c5c, empty build folder): the partition's whole run and release run pass; the top's timing and electrical groups, flat timing and the corridor check pass on its layout; the top's whole run is ``SIGNOFF PASS`` (31 passed).
   * - H2
     - The top's hold margin was first argued from the partition's view of revision 0.1.3 against flat timing with 0.1.4, which counts the library change as the view's error, while the clock margin corrects the same path.
     - moderate
     - The view's error is measured with one library, 0.066 ns (run R18, 0.1.3: +0.080 ns on the view against +0.014 ns flat on ``ch2_in_data[10]``), and the margin is 0.05 + 0.066, 0.12 ns; the ECO round still repairs hold to 0.03 ns on the extracted layout.
     - Run R19: the top's hold +0.107 ns at fast on the views, flat hold +0.027 ns at fast and +0.075 ns across the boundary; 697 hold buffers at the top's clock tree (run R18: 434).
   * - H3
     - The chain is trimmed in whole buffers (0.094 ns at slow, 0.041 ns at fast), so a margin 0.15 ns lower moves the fast corner by 0.041 or 0.082 ns, and the plan's sentence on ``u_channel0`` and ``u_channel3`` came from run R15, not from run R18's clock report.
     - moderate
     - The margin stays 0.25 ns, with the top's hold margin behind it for the paths into the partitions; the plan gives run R18's clock entries (0.835 to 0.891 ns).
     - Run R19: no chain buffer removed; the boundary registers sit -0.087 to +0.055 ns from the top's registers at their ports (``make clock-report-iguazu_ttd``); flat hold across the boundary +0.075 ns at fast, flat setup across it +0.731 ns at slow.
   * - H4
     - Runs R17 and R18 built the same SRAM branch and read leads of 0.886 and 1.050 ns, so a fixed correction of 0.25 ns could give 0.64 ns and leave the queue's DIN hold to delay cells on its crowded input nets; run R18's record had counted three delay cells where its log and database hold four.
     - moderate
     - The branch aims 0.1 ns later, which centres the measured spread on the plan's 0.8 ns; the plan states the four cells.
     - Run R19: a branch of three delay cells, the queue SRAMs 0.911 ns ahead of the registers (clock report); sign-off's timing group passes at the queue pins; worst SRAM input slew ``A_DIN[11]`` 0.531 ns (at most 0.595).
   * - H5
     - A placement region closes its box to every cell outside its group, so a region over the whole north band would push the trajectory, bank 3's access logic and the output registers out of it.
     - serious
     - No region: after global placement the cells of the window, the interpolator and the trajectory that lie south of the north band, and bank 3's data registers, move north into a 20-row slab (``flow/ttd_channel/post_global_place.tcl``). A small region for the window alone made the global placer diverge.
     - Run R19: 531 cells moved, 202 nets across banks 2 and 3 (run R18: 238), global route without overflow, legalization without failure.
   * - H6
     - Holding the tap selection north pulls the data registers of banks 0 to 2 from their pins, on the partition's worst path of run R18 (``B_DOUT[16]`` to ``bank_data[16]``, +0.065 ns), and the overflow mixed the library change with the coefficient change.
     - moderate
     - The move leaves those registers where global placement put them. A partition built with revision 0.1.4 alone (commit 0b7a6d5) overflowed as well (3,366), so the library change alone causes it.
     - Run R19's partition: setup +0.240 ns at slow, its worst path from ``bank_data[83]`` into ``c3[16]``, so every path from the banks' outputs into ``bank_data`` has more; global route without overflow.
   * - H7
     - A bare ``repair_design`` after global routing could size a hold delay cell into a buffer, repairs no hold afterwards and only prints what remains.
     - serious
     - The repair and the hold repair after it match footprints (revision 0.1.4 keeps ``dlygate4sd3`` and ``buf`` apart); run R19 called the flow's helpers, which pass the platform's setting only before global routing, so its repair ran without it; sign-off's electrical, slack and antenna checks judge the result.
     - Run R19: at the top the second repair found 9 slew and 12 capacitance violations and inserted 14 buffers, then 17 hold buffers; no delay cell of either level changed its cell between the clock-tree and global-route databases; sign-off's electrical and slack groups pass; 24 slew and 11 capacitance pins remained before the ECO round (README, Open).
   * - H8
     - The timing gain of both RTL changes was shown only at unit level, and the coefficient sums add area (+3.3% of the interpolator).
     - moderate
     - Both were built: the coefficient sums read +0.14 ns of routed setup against +0.19 ns for the previous form and took 10,757 um2 more, so they were reverted; the register file's STOP and ARM registers stay.
     - Partition trials at commit 081d4a3 (routed +0.14 against +0.19 ns); run R19's partition +0.240 ns at sign-off; the top's worst path no longer the queue occupancy (+0.143 ns).
   * - H9
     - The plan said the partition's SRAM branch aims 0.3 ns ahead (0.1 ns since run R13) and stated a tool's behaviour as part of the specification.
     - minor
     - The plan now gives the branch's history; the coefficient sums are reverted and recorded as a trial.
     - Read against ``flow/ttd_channel/config.mk`` and ``rtl/ttd_interpolator.sv``.
   * - J1
     - Read from the plan, which did not say which registers of the read stage are gated or how the gate aligns with the enable, a one-clock disable at an advance of three left a word with a p − 1 tap from before the disable inside the beam's nine-cycle mask (the reviewer counted ten gated loads a word).
     - serious as reported; no fault in the design
     - The read addresses and read enables are on the free clock and load with the enable register from ``cfg_enable``, so a word depends on the enable register in nine cycles (m+2 to m+10), and ``smp_out_valid`` rises one clock after the last word that used a read from before the disable. The plan now states the alignment (Clock gating). At the top a disable lasts far longer than one clock, since an enable change applies only at an epoch after a register write over the ring.
     - Traced through the RTL's registers for a disable of k clocks (the stale tap reaches the output register at E(t0+k+8), ``smp_out_valid`` rises at E(t0+k+9)); testbench runs ``gating`` (80-clock disables) and ``holds`` (an enable at advances of three, every beam cycle against the model); ``make partition-compare``: every partition output equals release 1.3's in every cycle.
   * - J2
     - The plan put the read stage behind the gate and had the read enables fall at a disable; a gated read-enable flop keeps its value, so banks would be read at a frozen address through a long disable until a write met it (a collision at E(1319) in the reviewer's case). The rule for a standing write position can never fire at the top.
     - moderate
     - The read enables are registered on the free clock (``ttd_read_address``) and fall with ``cfg_enable``; the plan says so. The standing-write rule stays for the partition's own interface, where ``cfg_enable`` may be high in the first clock after a reset, and the plan says that the top never needs it.
     - The bank wrapper's assertion (no read and write of one address at one edge) in every testbench run, among them ``gating`` and ``holds``; ``make partition-compare``.
   * - J3
     - The plan gave Dint 2,041 as the bound for a fresh read, but at Dint 2,040 and m = 1,100 the read of position 159 (bank 3, address 39) meets the write of position 2,207 at the same address at E(1,104).
     - minor
     - The bound is 2,039 for a fresh read and a held word alike, 84 samples above DMAX; the plan says so.
     - Worked through the plan; the bank wrapper's assertion fired at Dint 2,040 in a scratch copy with the delay clamp lifted (``doc/verification.rst``).
   * - J4
     - At the negative rate bound d1 = −(2^45 − 1) the step d1 >>> 16 is exactly −2^29, one sample a clock, against the plan's "below one sample a clock".
     - minor
     - The plan states the bound as it is: steps from −1 to 1 − 2^-29 samples, advances within one to three, so no jump and no stall. The RTL keeps R, since the partition must stay cycle for cycle equal to release 1.3.
     - Testbench run ``reloads`` (clamped loads, every beam cycle against the model) and ``holds``.
