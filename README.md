# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R26's final databases (commit 143a5eb): four partitions along the south edge with their ring SRAMs, a routing strip above them, and the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `scripts/floorplan_picture.py` from both levels' final databases of run R26 (the partitions' cells in grey, the top's coloured by unit), with `make picture` run on run R26's build.

## Status

Run R27 (`runs/r27_signoff_at_head.rst`) signed off run R26's layouts at the present RTL: both levels' whole `signoff run` at commit 066b312, on the build that run R26 made from an empty build folder at commit 143a5eb with `make signoff` (`runs/r26_ring_reset.rst`). Run R26's top carries the ring slave's repair: a byte is a B0 only after a cycle with `ring_in_frame` low, seen through a ring reset. The RTL differs from 143a5eb only in the partition's held-word assertion, which waits for the reset and is not synthesized. Synthesis of 143a5eb repeats run R26's netlists byte for byte; at the present RTL the top's netlist is the same, and the partition's has the same 31,794 cells but for two buffers of another size and 623 instances under other names. A build from an empty folder at the present commit therefore lays both levels out again, and that build has not been made or signed off.

Run R28 (`runs/r28_late_response.rst`) changed only the bench's held-read case and the top's list of faults: the held-read run catches a late transfer response given to a frame that was refused while the transfer was outstanding (`tests/faults/late_response_taken.patch`). At the present commit `signoff run --only lock,design,bench,coverage,mutants,faults` passes at the top (faults 8 of 8) and `--only lock,design,bench,coverage,mutants` at the partition, and `make partition-compare` passes; the whole `signoff run` of either level, the top's gatesim of the new held-read run among it, has not been made at the present commit.

- `ttd_channel`: `SIGNOFF PASS ttd_channel: 30 passed` (setup +0.223 ns, hold +0.045 ns at fast, recovery +1.993 ns on the 3.5 ns reset budget, port-register skew 0.350 ns, 54.661 mW).
- `iguazu_ttd`: `SIGNOFF PASS iguazu_ttd: 31 passed` (setup +0.285 ns, hold +0.116 ns at fast, lvs, drc (590 rules), routing, antenna, ir (VDD 0.228%, VSS 0.273%), gatesim 24 of 24, mutants, faults 7 of 7, goals, levels, 261.67 mW).
- Own checks: every one passes and every twin fails (flat timing, the corridor coupling, the top's floorplan check on its final layout, the clock reports, the scan shift and four-state simulations, the target checks and the partition comparison). They ran by hand, one at a time with the `Makefile`'s targets, beside the top's sign-off; the top's target checks read the report of the top's first run at 066b312, which differed from the passing one only in `levels`. Flat timing of both final netlists: setup +0.223 ns, hold +0.045 ns at fast (the partition's own figure), +1.915 ns of setup and +0.074 ns of hold across the partition boundary, reset recovery into the partitions +2.283 ns.
- `signoff/pending` is empty.
- `make handoff-views` wrote every view of both levels from run R26's layouts in run R27. No release run was made.

Release 1.3 (commit bc2622b, tag `release-1.3`, run R20, `runs/r20_release_1_3.rst`) is the latest release. Its ring slave reads a later byte of a frame that is on the line when a ring reset ends as a B0, which run R26's build mends. Run R26 also carries the power recovery built in runs R24 and R25, with every partition output equal to release 1.3's in every cycle of every testbench run (`make partition-compare`); release 1.4 for it is deferred. Earlier releases: 1.2 (commit 762dd9e, run R18, revision 0.1.3 of the cell Liberty), 1.1 (commit 1639acb, run R16, the top open on die area) and 1.0 (commit 0456ef6, run R15).

The power tool counts the ring writes at half their rate (their enable pins are one net, which it takes as two independent ones), 4.9 mW a partition and 19.5 mW for the block; `scripts/power_breakdown.py` prints the figure counted by state beside it, and `doc/integration.rst` gives the block's power for chip integration.

The table gives run R26's figures, which run R27's sign-off of the same layouts read again; power is compared with release 1.3 (run R20).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.223 ns; top +0.285 ns on the partition's views; flat across the hierarchy +0.223 ns (+1.915 ns on paths across the partition boundary, reset recovery into `u_channel3` +2.283 ns) | R26 |
| hold at every corner, 50 ps uncertainty | partition +0.045 ns (fast), +0.079 ns (typical), +0.137 ns (slow); top +0.116 ns (fast), +0.193 ns (typical), +0.260 ns (slow); flat +0.136 ns at slow, +0.045 ns at fast (+0.074 ns across the boundary) | R26 |
| slew, capacitance, fan-out, port buffers | pass at both levels: partition worst SRAM input 0.589 ns against 0.595, worst load 287.8 fF, fan-out 8 of 8; top worst SRAM input 0.581 ns against 0.595, worst load 287.2 fF, fan-out 8 of 8 | R26 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 122.4 ps, 0.350 ns at slow; top 80.5 ps, 0.043 ns at slow | R26 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow on the flat design (`make clock-report-iguazu_ttd`): ring SRAMs 0.722 to 0.724 ns ahead of their partitions' registers (mean), queue SRAMs 0.974 ns ahead of the top's (Open) | R26 |
| partitions' boundary registers balanced with the top's registers at their ports | +0.008 to +0.180 ns after the top's registers at their ports at slow (mean; `u_channel0` the latest); flat hold across the boundary +0.074 ns at fast | R26 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R26 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (418, 418, 418, 417 flops), 4 + 1 at the top (567, 567, 567, 565 and 278); scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R26 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R26 |
| edges: channel inputs south, beam output north, through bus west in and east out, control ring and epoch west | all 684 signal ports of the top's final layout on their edge (`make check-floorplan-final-iguazu_ttd`; its twin fails with `beam_out_valid` moved to the south edge) | R26 |
| outline about 1.6:1 | 3,276.0 x 1,995.84 um (1.641:1) | R26 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2; top 6.538 mm2 (sign-off `goals`: passes) | R26 |
| utilization 52% partition, 50% top's own logic | partition 51.6% of its rows by the synthesized logic; top 50.5% of its rows by the synthesized logic (61.8% with the buffers, tree cells and diodes the flow added, by the floorplan check on the final layout) | R26 |
| channels between partitions at most 30 um | 10.08 um, no rows or cells, no top wire below the partitions' corridor (`make check-floorplan-final-iguazu_ttd`) | R26 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5, none on Metal5 in its corridor, no fill above Metal5 (`make targets-ttd_channel`); top: no signal wire above TopMetal1 and no supply shape on TopMetal2 (`make check-floorplan-final-iguazu_ttd`), no fill above TopMetal1 (`make targets-iguazu_ttd`) | R26 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.139%, VSS 0.143%; top VDD 0.228%, VSS 0.273%, ideal supplies at the TopMetal1 pins; sums 0.367% and 0.416% | R26 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules), lvs, routing and antenna pass (the partition's inputs are not judged for antennas: its abstract has no antenna values) | R26 |
| power at typical, sign-off's workload (aim: 10% less than release 1.3) | partition 63.33 -> 54.66 mW (-13.7%); block 297.28 -> 261.67 mW (-12.0%) | R20 -> R26 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R26 |
| throughput two beam samples per clock | 2.0 | R26 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d), the register file's command decode at capture (commit 7cf068b) and its STOP and ARM registers (commit b58cb90), both cycle for cycle the same, the power changes of commits d2707b0 and 3f2d431 (every partition output unchanged cycle for cycle against release 1.3) and the ring slave's framing through a ring reset (commit 690cd07) are the only changes after it (`doc/plan.rst`, RTL freeze).

## Open

- The signed-off layouts are run R26's, built at commit 143a5eb; a build of the present commit from an empty folder lays the partition out from a slightly different netlist (Status) and has not been signed off. Run R27's whole sign-off is at commit 066b312; the bench case and the fault that run R28 added have run only in the partial sign-off runs of run R28.
- The partition's timing view gives the top its requirement at `rst_n` without the SDC's derates, 0.34 ns easier than the partition's own timing (run R24), so only flat timing judges the reset paths into the partitions (run R26: +2.283 ns into `u_channel3`); the view's other input arcs were not compared with the partition's own timing.
- The top's flow result before its ECO rounds breaks the electrical limits (run R26: 6 pins up to 0.33 pF against 0.30 pF; run R20: 24 pins over the slew limit, 11 over the capacitance limit); the first ECO round meets them. The long-net diodes are legalized away from their gates where the band is full, and the flow's repair counts each diode as a load against the fan-out limit, which sign-off does not; five trials at global routing in run R20 did not bring the flow's result within the limits (`runs/r20_release_1_3.rst`).
- Nine nets failed the antenna ratio after the top's detailed routing in run R26 (runs R19 and R20: nine); the first ECO round's two repair rounds cleared them.
- An ECO round judges the wiring that it rebuilds for a resized driver only in the next round, so the rounds end with the first that changes nothing, at most five in the partition and three at the top; a layout that needs more would end with the last round's changes unjudged. In run R26 both levels ended in their third round.
- The power tool counts the ring writes at half their rate (4.9 mW a partition); the partitions' Liberty views carry no power, so the top's figure counts each partition with the partition's own sign-off run, and the hand-off Liberty views of both levels have none (the flow's timing models and the top's characterization are written without power).
- The power tool may count a flop's unconditional clock-pin table on top of its conditional one (up to 12.6 mW over the block if so); the figures are given as the tool counts them. Clock gates on the window's bank data registers and on the queue's read rows were not tried (about 0.5 mW a partition and 0.9 mW at the top by run R21's breakdown).
- The top has no clock gates: with them the tree builder balanced each gated group with a chain of delay buffers, and global routing overflowed (`runs/r22_power_build.rst`).
- The queue SRAMs take the clock 0.974 ns ahead of the top's registers at slow in run R26 (plan about 0.8 ns; runs R17 to R20 read 0.886 to 1.050 ns).
- The utilization targets count every row: the partition's figure includes the rows under its side-strip blockages and the top's the south strip's port-buffer rows (review rows F1, F2, G1, G2).
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Four mutants survive in run R27's draws that no test within the specification can catch, one of them an equivalent mutant that sign-off's bounded proof left undecided; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the corridor coupling, the top's floorplan check on its final layout (pin edges, macro orientation, channels, layers and scan chains; its twin moves `beam_out_valid` to the south edge), the clock reports, the scan shift and four-state simulations, the target checks and the partition comparison. Its summary is `build/signoff_logs/summary.txt`. Its runs record their figures in `runs/signoff.csv` (`SIGNOFF_FLAGS`, by default `--record`); `SIGNOFF_FLAGS_LEVEL` adds flags for one level, so run R15 ran `make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release`; runs R16, R18, R20, R24 and R25 ran plain `make signoff` and the release runs after it (run R25 only the partition's), run R26 plain `make signoff` alone, and run R27 each level's `signoff run` by hand on run R26's build. A release run (`signoff run signoff/LEVEL.toml --release`) compares its figures with the recorded ones, and nothing may be open.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: at most five in the partition and three at the top, ending with the first round that changes nothing; a changed ECO starts its rounds again from the flow's fill of the routed database). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets, and `make check-floorplan-final-iguazu_ttd` the top's final layout.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make partition-compare` runs every testbench run with each partition built from the working tree's RTL and from release 1.3's and fails on the first cycle in which an output differs (in CI and among the own checks, with a twin that must fail). `scripts/power_breakdown.py OUT` splits a sign-off power run by kind and unit, and `signoff run signoff/power_steady/LEVEL.toml --only power --out DIR` measures the steady workload (its top configuration names the partition's steady figure, which must follow the partition's layout).
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran last in run R27 on run R26's layouts, in 9 minutes, and wrote every view, Liberty without power; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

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
