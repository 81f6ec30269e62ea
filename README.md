# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R19's final databases (commit 0308c5c, revision 0.1.4): four partitions along the south edge with their ring SRAMs, a routing strip above them, and the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `scripts/floorplan_picture.py` (`make picture`) from both levels' final databases of run R19, the build for revision 0.1.4 (the partitions' cells in grey, the top's coloured by unit); release 1.2's layout (run R18) has the same floorplan.

## Releases and what is signed off

**Release 1.2 is commit 762dd9e (tag `release-1.2`), built and judged by run R18 (`runs/r18_release_1_2.rst`) from an empty build folder: `ttd_channel` and `iguazu_ttd` are both SIGNOFF PASS, in `make signoff` and in their release runs, and every own check passes with its twin failing as it must.**

- `ttd_channel`: `SIGNOFF PASS ttd_channel: 30 passed`; release run `SIGNOFF PASS ttd_channel: 31 passed`.
- `iguazu_ttd`: `SIGNOFF PASS iguazu_ttd: 31 passed`; release run `SIGNOFF PASS iguazu_ttd: 32 passed` (its record check finds all 19 figures within 2% of the recorded ones).
- Own checks in the same `make signoff`: flat timing in both modes at both corners, the clock reports, scan shift through every chain, the four-state runs and the target checks of both levels pass, and each twin fails.
- `signoff/pending` is empty.

Release 1.2 carries the outline of run R17 (`runs/r17_area_recovery.rst`), which recovered the top's area: the partitions leave the top a 117.6 um corridor on Metal5 along their north edge, the gaps between and beside them are 10.08 um, and a 30.24 um routing strip without rows lies under a 56-row band, so the die is 3,276.0 x 1,995.84 um (6.538 mm2, 1.64:1) with the top's logic at 50.6% of its rows. A track budget (`make track-budget`) judged every outline at placement, and global routing after it. Run R17 could not finish the top's ECO round: detailed routing left 37 nets over the antenna ratio, where it had hopped long single-layer wires over blocked tracks that global routing had judged protected by their drivers, and the router's repair rerouted each whole net through the band and stalled. Run R18 puts a diode beside each gate more than 150 um from its net's driver before global routing (2,391 diodes): 8 nets failed after detailed routing, and the ECO round cleared them in about 20 minutes.

Release 1.2 was built and judged with the flow platform's copy of the standard-cell Liberty, revision 0.1.3; its records stay as written. The locked limits of both levels now name the three corners with the kit's own copy, revision 0.1.4, and every stage of the flow and every own check reads it (`doc/plan.rst`, Standard-cell library). On release 1.2's layouts revision 0.1.4 fails setup at both levels (partition -0.163 ns at the Farrow coefficients, top -0.181 ns at the queue occupancy count) and flat hold at fast by 0.027 ns into `u_channel2` (`runs/r19_liberty_0_1_4.rst`). Release 1.3, on revision 0.1.4, is not built yet: run R19 is the build of commit 0308c5c from an empty build folder with the fixes below, and its figures are the ones given for it here.

- The register file decodes STOP and ARM as it captures a command (cycle for cycle the same, proven by `scripts/rtl_equiv.sh`), which takes the top's worst path off the decode.
- The partition moves the window's gates, stray Farrow and trajectory cells and bank 3's data registers into the north band after global placement: with revision 0.1.4 alone the placer had taken them south, 313 nets crossed banks 2 and 3 against 306 strip tracks, and global routing overflowed 3,366 times; run R19's placement has 202 and no overflow.
- The partition clock margin is measured again on run R18's layout (0.40 to 0.25 ns), the top repairs hold to 0.12 ns to cover the partition view's measured optimism, and the queue SRAM branch aims 0.1 ns later.
- Both levels repeat the flow's slew and capacitance repair on the final global routes.
- A new own check, `make corridor-coupling`, extracts each level with the other level's wiring in the partitions' corridor and times both.

Run R19's partition is `SIGNOFF PASS ttd_channel: 30 passed` with revision 0.1.4 (setup +0.240 ns, hold +0.033 ns at fast, port-register skew 0.464 ns), and its release run `SIGNOFF PASS ttd_channel: 31 passed`. The top of run R19 is `SIGNOFF PASS iguazu_ttd: 31 passed` with revision 0.1.4 (setup +0.143 ns at slow, hold +0.107 ns at fast, no electrical limit broken, IR VDD 0.263% and VSS 0.320%, die 6.538 mm2, drc with 590 rules, lvs and antenna pass); flat timing passes (setup +0.143 ns, hold +0.027 ns at fast, +0.075 ns across the boundary), the partitions' boundary registers sit -0.087 to +0.055 ns from the top's registers at their ports (run R18: +0.21 to +0.32 ns), and the corridor check passes: the other level's wiring moves the top's setup by -1 ps and its hold by -4 ps, and no slack of the partition. Every own check of the same `make signoff` passes, each twin failing, and the run ended with every step passing.

Release 1.1 is commit 1639acb (tag `release-1.1`, run R16): `ttd_channel` SIGNOFF PASS, `iguazu_ttd` SIGNOFF OPEN on the die-area goal alone (6.765 mm2 against at most 6.6 mm2). Release 1.0 is commit 0456ef6 (run R15).

The table gives release 1.2 as signed off with revision 0.1.3 (run R18).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.065 ns; top +0.105 ns on the partition's views; flat across the hierarchy +0.078 ns (+0.537 ns on paths across the partition boundary) | R18 |
| hold at every corner, 50 ps uncertainty | partition +0.042 ns (fast); top +0.078 ns (fast), +0.165 ns (typical), +0.305 ns (slow); flat +0.189 ns at slow, +0.014 ns at fast (+0.014 ns across the boundary) | R18 |
| slew, capacitance, fan-out, port buffers | pass at both levels: partition worst SRAM input 0.590 ns against 0.595, worst load 296.3 fF; top worst SRAM input 0.531 ns, worst load 292.5 fF, worst fan-out 5 | R18 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 130.3 ps, 0.314 ns at slow; top 87.5 ps, 0.047 ns at slow | R18 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): ring SRAMs 0.712 ns ahead of the partition's registers, queue SRAMs 1.050 ns ahead of the top's (Open) | R18 |
| partitions' boundary registers balanced with the top's registers at their ports | +0.209 to +0.323 ns after the top's registers at their ports at slow; flat hold across the boundary +0.014 ns at fast (Open) | R18 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R18 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (417, 417, 417, 415 flops), 4 + 1 at the top (565, 565, 565, 564 and 277); scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R18 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R18 |
| outline about 1.6:1 | 3,276.0 x 1,995.84 um (1.641:1) | R18 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2; top 6.538 mm2 (sign-off `goals`: passes) | R18 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 50.6% of its rows by the synthesized logic (61.6% with the buffers, tree and diodes the flow added) | R18 |
| channels between partitions at most 30 um | 10.08 um, no rows or cells, no top wire below the partitions' corridor | R18 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5, none on Metal5 in its corridor; top: no wire above TopMetal1; no fill above each level's top layer (`make targets-LEVEL`) | R18 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.140%, VSS 0.150%; top VDD 0.226%, VSS 0.288%, ideal supplies at the TopMetal1 pins; sums 0.366% and 0.438% | R18 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules), lvs, routing and antenna pass (the partition's inputs are not judged for antennas: its abstract has no antenna values) | R18 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R18 |
| throughput two beam samples per clock | 2.0 | R18 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d) the register file's command decode at capture (commit 7cf068b, cycle for cycle the same, taking the address compare off the top's worst setup path) and its STOP and ARM registers (commit b58cb90, cycle for cycle the same, taking the strobe's decode off the top's worst path with revision 0.1.4) are the only changes after it (`doc/plan.rst`, RTL freeze).

## Open

- Release 1.3 is not made: the top's release run and the hand-off views of one build on revision 0.1.4 are still to come (`runs/r19_liberty_0_1_4.rst`). The change after run R19 (commit 9e42727: the last repair at global routing asks for footprint matching itself) has been run through the top's global routing on run R19's clock-tree database, with the same repair as run R19's, but not built further.
- The top's flow result before its ECO round still breaks the electrical limits (run R19: 24 pins over the slew limit, 11 over the capacitance limit). A second repair on the final global routes fixed the nets of run R18 (`u_queue/write_slot[3]`), but the worst now are three ring outputs whose long-net diode stays on the driver's side of the repair's long-wire buffer; placing those diodes after the repair left other nets over the limit in a trial, and joining them back to their gates' nets made the flow's next repair stop on an inconsistent parasitics state, so the ECO round still meets the limits.
- Nine nets failed the antenna ratio after the top's detailed routing in run R19 (run R18: 8); the ECO round's repair cleared them.
- The queue SRAMs take the clock 0.911 ns ahead of the top's registers at slow in run R19 (plan about 0.8 ns; runs R17 and R18 built the same branch and read 0.886 and 1.050 ns), and the partition's port-register skew rose to 0.464 ns of the 0.5 ns limit; why the tree reaches bank 3's registers that early is not traced.
- The utilization targets count every row: the partition's 51.9% includes the rows under its side-strip blockages (59% on the rows that take cells) and the top's includes the south strip's port-buffer rows (review rows F1, F2, G1, G2).
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Four mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons. The fourth, a lost reset on a partition's `u_trajectory.d2` at the top, is new with the register file's change.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the corridor coupling, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`. Its runs record their figures in `runs/signoff.csv` (`SIGNOFF_FLAGS`, by default `--record`); `SIGNOFF_FLAGS_LEVEL` adds flags for one level, so run R15 ran `make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release`; runs R16 and R18 ran plain `make signoff` and the release runs after it. A release run (`signoff run signoff/LEVEL.toml --release`) compares its figures with the recorded ones, and nothing may be open.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: three in the partition, one at the top). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran on run R18's layouts (release 1.2) in 4 minutes and wrote every view; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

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
