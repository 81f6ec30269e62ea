# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R17's final databases: four partitions along the south edge with their ring SRAMs, a routing strip above them, and the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make picture`) from both levels' final databases of run R17, the top's as the flow left it before its ECO round (the partitions' cells in grey, the top's coloured by unit).

## Releases, run R17 and what is signed off

Release 1.1 is commit 1639acb (tag `release-1.1`), built and judged by run R16 (`runs/r16_clean_checkout.rst`) from an empty build folder: `ttd_channel` SIGNOFF PASS (release run PASS), `iguazu_ttd` SIGNOFF OPEN on the die-area goal alone (6.765 mm2 against at most 6.6 mm2) with its logic at 36.1% of its rows. Release 1.0 is commit 0456ef6 (run R15).

Run R17 (`runs/r17_area_recovery.rst`) recovered the top's area on the main branch: the partitions leave the top a 117.6 um corridor on Metal5 along their north edge, the gaps between and beside them are 10.08 um, and a 30.24 um routing strip without rows lies under a 56-row band, so the die is 3,276.0 x 1,995.84 um (6.538 mm2, 1.64:1) with the top's logic at about 51% of its rows. A track budget (`make track-budget`) judged every outline at placement, and global routing after it; three kinds of attempt (supply in the band, supply over the partitions, demand and access) are recorded there. Run R17 is a working-build run, not a release:

- **`ttd_channel` (run R17, with the corridor and its own reset drive): whole `signoff run` `SIGNOFF PASS` (30 passed).**
- **`iguazu_ttd` is not signed off.** Its sign-off in run R17 read the new outline's final database as the flow left it, before its ECO round: `SIGNOFF FAIL iguazu_ttd (not signed off): 29 passed; failed: antenna, electrical`. Every other item passed, the die-area goal among them (6.538 mm2 against at most 6.6 mm2), drc (590 rules, no marker) and lvs with the partitions' corridor under the top's wires; the two failures are the ones that the ECO round repairs, 37 nets over the antenna ratio and 12 loads over 300 fF. Its ECO round, which repairs the antennas and the last electrical pins, did not end: in its antenna passes the detailed router spent up to 34 minutes in one guide-tile pass, and the round was stopped after 90 minutes (Open).
- No `make signoff` from an empty build folder has run on run R17's outline, so there is no release 1.2. `signoff/pending` is empty: the two failed items are the ECO round's work on the flow's result, which no run has judged yet, and a whole run that finds them open lists them there with their figures.
- The project's own checks on run R17's layouts: flat timing in both modes at both corners, the clock reports, scan shift through every chain, the four-state runs and the target checks of both levels pass, and each twin fails as it must (the top's target twin moved a partition 15 um, which left a 25 um channel within the 30 um limit on the new outline, so it now moves it 25 um).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.065 ns; top +0.659 ns before its ECO round, on the partition's views on the partition's views; flat across the hierarchy +0.079 ns (+1.661 ns on paths across the partition boundary) | R17 |
| hold at every corner, 50 ps uncertainty | partition +0.042 ns (fast); top +0.065 ns (fast), +0.155 ns (typical), +0.171 ns (slow) before its ECO round; flat +0.171 ns at slow, +0.027 ns at fast (+0.027 ns across the boundary) | R17 |
| slew, capacitance, fan-out, port buffers | partition passes (worst SRAM input 0.590 ns against 0.595, worst load 296.3 fF); top before its ECO round 12 loads over 300 fF at slow (worst `u_ring/byte_word[2]`, 350.8 fF), the drivers that the round upsizes | R17 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 130.3 ps, 0.314 ns at slow; top 85.3 ps, 0.043 ns at slow (before its ECO round) | R17 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): ring SRAMs 0.72 ns ahead of the partition's registers, queue SRAMs 0.886 ns ahead of the top's | R17 |
| partitions' boundary registers balanced with the top's registers at their ports | +0.225 to +0.316 ns after the top's registers at their ports at slow (run R16: -0.081 to +0.183 ns); flat hold across the boundary +0.027 ns at fast | R17 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R17 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (417, 417, 417, 415 flops), 4 + 1 at the top (565, 565, 565, 563 and 277); scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R17 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R17 |
| outline about 1.6:1 | 3,276.0 x 1,995.84 um (1.641:1) | R17 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2; top 6.538 mm2 (sign-off `goals`: passes) | R17 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 50.6% of its rows by the synthesized logic (61.2% with the buffers and tree the flow added) | R17 |
| channels between partitions at most 30 um | 10.08 um, no rows or cells, no top wire below the partitions' corridor | R17 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5, none on Metal5 in its corridor; top: no wire above TopMetal1 (4,208 um on it); no fill above each level's top layer (`make targets-LEVEL`) | R17 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.140%, VSS 0.150%; top VDD 0.222%, VSS 0.265%, ideal supplies at the TopMetal1 pins | R17 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules) finds no marker, lvs and routing pass; antenna fails on 37 nets before the ECO round | R17 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R17 |
| throughput two beam samples per clock | 2.0 | R17 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d) and the register file's command decode at capture (commit 7cf068b, cycle for cycle the same, taking the address compare off the top's worst setup path) are the only changes after it (`doc/plan.rst`, RTL freeze).

## Open

- The top's ECO round on run R17's layout: after each antenna repair the detailed router spent 5 to 20 minutes in one worker of its guide-tile passes (in the design-rule setup of a worker, then in its maze search), and the flow's own post-route antenna repair, which stalled over 20 minutes the same way, is now left to the ECO round. The round was stopped after 90 minutes, in its second antenna pass; the cause is not traced. Until a whole run ends, the top's antenna and electrical items stand as run R17's pre-ECO sign-off read them.
- No `make signoff` from an empty build folder at the new outline, and so no release 1.2.
- The partitions' boundary registers now sit +0.22 to +0.32 ns after the top's registers at their ports (run R17), as in run R15 before the clock margin was measured again; flat hold across the boundary passes by 0.027 ns at fast. The margin (0.40 ns) was measured on run R15's outline and is not measured again on this one.
- Coupling between the top's wires over a partition's corridor and the partition's wiring below is in neither level's extraction, nor in flat timing.
- Both levels are judged with the flow platform's standard-cell Liberty (revision 0.1.3). With the kit's revision 0.1.4 flat timing of run R17's layouts reads setup -0.163 ns at slow (40 endpoints, all the partitions' Farrow coefficient registers, since the corridor took the partition's setup margin from +0.267 to +0.065 ns; the top's queue occupancy, run R16's worst with revision 0.1.4, is no longer among them) and hold -0.015 ns at fast (13 of the partitions' input registers, from the top's channel input ports). Neither level has been closed against revision 0.1.4.
- The utilization targets count every row: the partition's 51.9% includes the rows under its side-strip blockages (59% on the rows that take cells) and the top's includes the south strip's port-buffer rows (review rows F1, F2, G1, G2).
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`. Its runs record their figures in `runs/signoff.csv` (`SIGNOFF_FLAGS`, by default `--record`); `SIGNOFF_FLAGS_LEVEL` adds flags for one level, so run R15 ran `make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release`; run R16 ran plain `make signoff` and the release runs after it. A release run (`signoff run signoff/LEVEL.toml --release`) compares its figures with the recorded ones, and nothing may be open.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: three in the partition, one at the top). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran on run R16's layouts in 3 minutes and wrote every view; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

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
