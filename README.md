# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R24's final databases (release 1.4, commit d931c5d, on release 1.3's floorplan, revision 0.1.4): four partitions along the south edge with their ring SRAMs, a routing strip above them, and the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `scripts/floorplan_picture.py` from both levels' final databases of run R24 (the partitions' cells in grey, the top's coloured by unit), with the commands of `make picture` run on run R24's build; release 1.3 (run R20) has the same floorplan.

## Releases and what is signed off

**Release 1.3 (commit bc2622b, tag `release-1.3`, run R20) is the latest release. Release 1.4 is not made: run R25 built commit 8b3c614 from an empty build folder, its partition is SIGNOFF PASS in `make signoff` and in its release run, but the project's own flat timing fails on run R25's top, so the build was stopped during the top's sign-off and the commit is not tagged.**

- `ttd_channel` (run R25): `SIGNOFF PASS ttd_channel: 30 passed` (recovery +0.540 ns on the 3.5 ns reset budget, setup +0.243 ns, hold +0.041 ns at fast, port-register skew 0.363 ns, 54.608 mW); release run `SIGNOFF PASS ttd_channel: 31 passed`.
- `iguazu_ttd` (run R25): its sign-off run had passed 22 checks, none failed, when it was stopped for trial T7 below (lvs, drc, ir, routing, mutants, faults, goals, levels and record had not ended).
- Flat timing of run R25's two final netlists fails in two places (`runs/r25_release_1_4.rst`):
  - -0.222 ns of recovery at slow from the top's core reset into `u_channel1`: after routing, a `sg13g2_buf_1` of the top's reset tree drives 266 fF with a 1.67 ns edge (1.30 ns of delay), and the partition's timing view, which gives its requirement at `rst_n` without the SDC's derates (0.34 ns easier), hides the miss from the top's own timing and sign-off;
  - -0.013 ns of hold at fast inside `u_channel0`: one top buffer drives the clock pins of `u_channel0` and `u_channel1`, global routing took that net 2.8 mm round the partitions (run R24: 0.87 mm), and the derates on the 0.5 ns of wire after the last common pin, which the common-path credit does not return, cost the partition's internal hold 54 ps against its own sign-off's +0.041 ns.
- Trial T6 (a further ECO round on run R25's top that sizes the reset tree again on the extraction) brings the reset recovery to +0.219 ns flat (+0.927 ns across the boundary); the hold miss stays. The ECO's reset sizing is committed for the next build. Trial T7 (run R25's top again from its clock tree with a buffer of its own at each partition's clock pin) failed global routing with congestion and was taken back, so the hold miss has no fix yet.
- Fixed for run R25 and kept: the ECO's capacitance step reads the report's worst pins and buffers every driver at 98% of its limit or above (OpenSTA's violator list compares a capacitance slack with zero to within 1 fF, so trial T3's register at 300.57 fF against 300 fF was never buffered); the last repair on the global routes uses no buffer weaker than `sg13g2_buf_4` and no delay cell; the ECO rounds are maxima (five in the partition, three at the top) and end with the first round that changes nothing. Run R25's partition ended its rounds in the fifth, the top in the third.
- `signoff/pending` lists run R25's flat timing misses with their figures (`flat-timing`); it names no sign-off check.
- The hand-off views were not written from run R25; the last ones are run R24's, and the released ones release 1.3's. Their Liberty views carry no power (the flow writes the partition's timing models without it, and the top's Liberty is characterized for timing alone).

Run R24 recovers power against release 1.3 with the function, latency (18 cycles) and throughput (two beam samples a clock) unchanged.
Run R21 split release 1.3's power at typical (`runs/r21_power_breakdown.rst`): the ring's four bank reads a clock were 144 of a partition's 551 pJ a clock, although two of the four words had been read in the clock before.
Each bank is now read only when its position is new (`doc/plan.rst`, Ring read), and the partition's next-segment register stands behind a clock gate; every partition output equals release 1.3's in every cycle of every testbench run (`make partition-compare`), and the top's RTL is release 1.3's.
The partition takes 54.489 mW against 63.331 mW (-14.0%) on sign-off's workload and 54.662 mW against 63.444 mW (-13.8%) on the steady one; the block 261.49 mW against 297.28 mW (-12.0%) and 262.07 mW against 297.62 mW (-11.9%), so both levels meet the aim of 10% less on both workloads.
Run R25's partition takes 54.608 mW (-13.8%) on sign-off's workload and 54.781 mW (-13.7%) on the steady one, and the block 262.86 mW (-11.7%) on the steady one, each partition counted at 54.781 mW; the block's figure on sign-off's workload was not written, since the top's sign-off run was stopped.
The late-branch step after the clock tree (`flow/common/clock_reach.tcl`) now judges a branch by its earliest and latest registers, and the partition's port-register skew fell from 0.464 ns to 0.312 ns (limit 0.5 ns).
The top takes a second ECO round on the routed database: in run R23 its one round sized a queue write-data mux up and the rebuilt wiring came out at 777.8 fF against 600 fF (`runs/r23_power_rebuild.rst`); trial T2 and run R24 buffer it with the second round.
Run R24 equals run R23 up to the top's first ECO round: the partition's final database is run R23's byte for byte.

The power tool counts the ring writes at half their rate (their enable pins are one net, which it takes as two independent ones), 4.9 mW a partition and 19.5 mW for the block, in both releases alike; `scripts/power_breakdown.py` prints the figure counted by state beside it, and `doc/integration.rst` gives the block's power for chip integration.

Release 1.3, commit bc2622b (tag `release-1.3`), was built and judged by run R20 (`runs/r20_release_1_3.rst`) from an empty build folder with revision 0.1.4: both levels SIGNOFF PASS, in `make signoff` and in their release runs, with every own check passing. It builds the block for revision 0.1.4 with the fixes of run R19 (`runs/r19_liberty_0_1_4.rst`), where release 1.2 had been judged with the flow platform's copy, revision 0.1.3. On release 1.2's layouts revision 0.1.4 fails setup at both levels (partition -0.163 ns at the Farrow coefficients, top -0.181 ns at the queue occupancy count) and flat hold at fast by 0.027 ns into `u_channel2`. The fixes:

- The register file decodes STOP and ARM as it captures a command (cycle for cycle the same, proven by `scripts/rtl_equiv.sh`), which takes the top's worst path off the decode.
- The partition moves the window's gates, stray Farrow and trajectory cells and bank 3's data registers into the north band after global placement: with revision 0.1.4 alone the placer had taken them south, 313 nets crossed banks 2 and 3 against 306 strip tracks, and global routing overflowed 3,366 times; the release's placement has 202 and no overflow.
- The partition clock margin is measured again on run R18's layout (0.40 to 0.25 ns), the top repairs hold to 0.12 ns to cover the partition view's measured optimism, and the queue SRAM branch aims 0.1 ns later.
- Both levels repeat the flow's slew and capacitance repair on the final global routes, with footprint matching.
- A new own check, `make corridor-coupling`, extracts each level with the other level's wiring in the partitions' corridor and times both.

Release 1.2 is commit 762dd9e (tag `release-1.2`, run R18, `runs/r18_release_1_2.rst`), signed off at both levels with revision 0.1.3; its records stay as written. Releases 1.2 and 1.3 carry the outline of run R17 (`runs/r17_area_recovery.rst`), which recovered the top's area: the partitions leave the top a 117.6 um corridor on Metal5 along their north edge, the gaps between and beside them are 10.08 um, and a 30.24 um routing strip without rows lies under a 56-row band, so the die is 3,276.0 x 1,995.84 um (6.538 mm2, 1.64:1) with the top's logic at about 50.6% of its rows. A track budget (`make track-budget`) judged every outline at placement, and global routing after it. Run R17 could not finish the top's ECO round: detailed routing left 37 nets over the antenna ratio, where it had hopped long single-layer wires over blocked tracks that global routing had judged protected by their drivers, and the router's repair rerouted each whole net through the band and stalled. Since run R18 a diode goes beside each gate more than 150 um from its net's driver before global routing (2,428 in run R20): 9 nets failed after detailed routing, and the ECO round cleared them.

Release 1.1 is commit 1639acb (tag `release-1.1`, run R16): `ttd_channel` SIGNOFF PASS, `iguazu_ttd` SIGNOFF OPEN on the die-area goal alone (6.765 mm2 against at most 6.6 mm2). Release 1.0 is commit 0456ef6 (run R15).

The table gives release 1.3 as signed off with revision 0.1.4 (run R20), and its power row the power changes of run R24 against it.

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.240 ns; top +0.143 ns on the partition's views; flat across the hierarchy +0.143 ns (+0.731 ns on paths across the partition boundary) | R20 |
| hold at every corner, 50 ps uncertainty | partition +0.033 ns (fast); top +0.107 ns (fast), +0.169 ns (typical), +0.253 ns (slow); flat +0.238 ns at slow, +0.027 ns at fast (+0.075 ns across the boundary) | R20 |
| slew, capacitance, fan-out, port buffers | pass at both levels: partition worst SRAM input 0.592 ns against 0.595, worst load 296.1 fF; top worst SRAM input 0.531 ns, worst load 282.4 fF, worst fan-out 6 | R20 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 71.0 ps, 0.464 ns at slow (Open); top 79.3 ps, 0.064 ns at slow | R20 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): ring SRAMs 0.773 to 0.777 ns ahead of the partitions' registers, queue SRAMs 0.911 ns ahead of the top's (Open) | R20 |
| partitions' boundary registers balanced with the top's registers at their ports | -0.087 to +0.055 ns from the top's registers at their ports at slow; flat hold across the boundary +0.075 ns at fast | R20 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R20 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (417, 417, 417, 415 flops), 4 + 1 at the top (567, 567, 567, 565 and 277); scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R20 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R20 |
| outline about 1.6:1 | 3,276.0 x 1,995.84 um (1.641:1) | R20 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2; top 6.538 mm2 (sign-off `goals`: passes) | R20 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 50.7% of its rows by the synthesized logic (62.7% with the 4,359 buffers, tree cells and diodes the flow added) | R20 |
| channels between partitions at most 30 um | 10.08 um, no rows or cells, no top wire below the partitions' corridor | R20 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5, none on Metal5 in its corridor; top: no wire above TopMetal1; no fill above each level's top layer (`make targets-LEVEL`) | R20 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.150%, VSS 0.145%; top VDD 0.263%, VSS 0.320%, ideal supplies at the TopMetal1 pins; sums 0.412% and 0.465% | R20 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules), lvs, routing and antenna pass (the partition's inputs are not judged for antennas: its abstract has no antenna values) | R20 |
| power at typical, sign-off's workload (aim: 10% less than release 1.3) | partition 63.33 -> 54.49 mW (-14.0%): ring reads 16.57 -> 8.24, ring writes 4.87 -> 4.87, clock tree 11.09 -> 10.93, registers 13.10 -> 12.55, combinational 16.95 -> 17.07 mW; block 297.28 -> 261.49 mW (-12.0%), the top's own cells 43.95 -> 43.53 mW; steady workload: partition 63.44 -> 54.66 mW (-13.8%), block 297.62 -> 262.07 mW (-11.9%); the later figures are run R24's, not released | R20, R21 -> R24 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R20 |
| throughput two beam samples per clock | 2.0 | R20 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d), the register file's command decode at capture (commit 7cf068b, cycle for cycle the same, taking the address compare off the top's worst setup path), its STOP and ARM registers (commit b58cb90, cycle for cycle the same, taking the strobe's decode off the top's worst path with revision 0.1.4) and the power changes of commits d2707b0 and 3f2d431 (ring banks read only at new positions, a clock gate on the partition's next-segment register; every partition output unchanged cycle for cycle against release 1.3, the top's RTL as released) are the only changes after it (`doc/plan.rst`, RTL freeze).

## Open

- Release 1.4 is not made. Run R24's flat timing failed on the partitions' reset recovery (-0.396 ns into `u_channel1`), which the partition's 3.5 ns reset budget and the last repair without one-drive buffers mend (run R25's partition with run R24's top: +0.876 ns across the boundary). Run R25's own top then fails flat timing on its reset tree (-0.222 ns; a `sg13g2_buf_1` driving 266 fF after routing) and on hold inside `u_channel0` at fast (-0.013 ns; the top's clock net to two partitions' pins detoured 2.8 mm). The ECO rounds now size the reset tree again on the extraction (trial T6: +0.219 ns flat). The clock-net detour has no fix yet: a top buffer at each partition's clock pin (trial T7) made the top's global routing fail with congestion. Once it has one, the next build must run from an empty build folder with both levels' sign-off, the own checks and the release runs (`runs/r25_release_1_4.rst`).
- The partition's timing view gives the top its requirement at `rst_n` without the SDC's derates, 0.34 ns easier than the partition's own timing (run R24), so only flat timing judges the reset paths into the partitions; the view's other input arcs were not compared with the partition's own timing.
- The top's flow result before its ECO round still breaks the electrical limits (run R20: 24 pins over the slew limit, 11 over the capacitance limit); the ECO round meets them. The long-net diodes are legalized away from their gates where the band is full (3,588 diodes moved 110,545 um in all, up to 208 um; only 737 of 2,428 lie within 5 um of a load of their net at the end of global routing), and the worst ring output drives a branch to such a diode 226 um from its gate whose global route detours over 3 mm of Metal5. The flow's repair counts each diode as a load against the fan-out limit, which sign-off does not. Five trials at global routing (diodes joined to their gates' nets before or after the last repair, far diodes removed, one diode for nearby gates) did not bring the result within the limits: one stopped on an inconsistent parasitics state, one left the ring outputs as they were, and the three measured after their last repair left 18 to 31 pins over, worst 4.3 to 7.6 ns of slew; none was kept (`runs/r20_release_1_3.rst`).
- Nine nets failed the antenna ratio after the top's detailed routing in runs R19 and R20 (run R18: 8); the ECO round's repair cleared them.
- An ECO round judges the wiring that it rebuilds for a resized driver only in the next round: run R23's top, with one round, broke the capacitance and slew limits on one net (777.8 fF against 600 fF), and trial T5's partition, with three, left an SRAM input 25 ps over its slew limit. The rounds now end with the first that changes nothing, at most five in the partition and three at the top; run R25's partition needed all five, so a layout that needs more would end with the last round's changes unjudged (`runs/r25_release_1_4.rst`).
- The power tool counts the ring writes at half their rate (4.9 mW a partition); the partitions' Liberty views carry no power, so the top's figure counts each partition with the partition's own sign-off run, and the hand-off Liberty views of both levels have none (the flow's timing models and the top's characterization are written without power).
- The power tool may count a flop's unconditional clock-pin table on top of its conditional one (up to 12.6 mW over the block if so); the figures are given as the tool counts them. Clock gates on the window's bank data registers and on the queue's read rows were not tried (about 0.5 mW a partition and 0.9 mW at the top by run R21's breakdown).
- The top's clock gates were taken back after run R22 (`runs/r22_power_build.rst`): the tree builder balanced each gated group with a chain of delay buffers, and global routing overflowed.
- The queue SRAMs take the clock 0.911 ns ahead of the top's registers at slow in runs R19 and R20 (plan about 0.8 ns; runs R17 and R18 built the same branch and read 0.886 and 1.050 ns). In release 1.3 the partition's port-register skew was 0.464 ns of the 0.5 ns limit, because the late-branch step (`flow/common/clock_reach.tcl`) judged a branch by its registers' mean and moved a buffer whose one direct register it took far ahead; the step now judges a branch by its earliest and latest registers and tries each move before keeping it, and runs R23 and R24 read 0.312 ns at the partition (`runs/r24_release_1_4.rst`).
- The utilization targets count every row: the partition's 51.9% includes the rows under its side-strip blockages (59% on the rows that take cells) and the top's includes the south strip's port-buffer rows (review rows F1, F2, G1, G2).
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Four mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons. The fourth, a lost reset on a partition's `u_trajectory.d2` at the top, is new with the register file's change.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the corridor coupling, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`. Its runs record their figures in `runs/signoff.csv` (`SIGNOFF_FLAGS`, by default `--record`); `SIGNOFF_FLAGS_LEVEL` adds flags for one level, so run R15 ran `make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release`; runs R16, R18, R20, R24 and R25 ran plain `make signoff` and the release runs after it (run R25 only the partition's). A release run (`signoff run signoff/LEVEL.toml --release`) compares its figures with the recorded ones, and nothing may be open.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: at most five in the partition and three at the top, ending with the first round that changes nothing; a changed ECO starts its rounds again from the flow's fill of the routed database). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make partition-compare` runs every testbench run with each partition built from the working tree's RTL and from release 1.3's and fails on the first cycle in which an output differs (in CI and among the own checks, with a twin that must fail). `scripts/power_breakdown.py OUT` splits a sign-off power run by kind and unit, and `signoff run signoff/power_steady/LEVEL.toml --only power --out DIR` measures the steady workload (its top configuration names the partition's steady figure, which must follow the partition's layout).
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran on run R24's layouts (release 1.4) in 5 minutes and wrote every view, Liberty without power; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

| view | file | written by |
|---|---|---|
| GDS (the top's holds the partitions' layout) | `LEVEL.gds` | the flow's finish; `scripts/check_merged_gds.py` checks the merge |
| netlist for timing (fill left out, antenna diodes kept) | `LEVEL.v` | `scripts/handoff_views.tcl` |
| netlist for LVS (every cell, with supply pins) | `LEVEL_physical.v` | `scripts/handoff_views.tcl` |
| SPEF at slow, typ, fast | `LEVEL_CORNER.spef` | `signoff run signoff/LEVEL.toml --only parasitics` |
| SDC of `func` and `shift` | `LEVEL_MODE.sdc` | `scripts/handoff_sdc.tcl` |
| LEF abstract | `LEVEL.lef` | top: `scripts/handoff_views.tcl` and `scripts/top_abstract.py`; partition: `make abstract-ttd_channel` |
| Liberty at slow, typ, fast | `LEVEL_CORNER.lib` | top: `scripts/handoff_liberty.tcl`; partition: `make abstract-ttd_channel` |
| pin order | `LEVEL.pins` | `scripts/pin_order.tcl` |

Documents: `doc/plan.rst` (specification, floorplan, clocking and RTL freeze), `doc/interface.rst` (ports, registers, ring frames, conflict outcomes, resets), `doc/integration.rst` (placing and connecting the block), `doc/memory_change.rst` (the SRAM change and the measured latency), `doc/design_review.rst`, `doc/verification.rst`, `runs/runs.rst`.
