# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R16's final databases: four partitions along the south edge with their ring SRAMs, and above them the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `make picture` from both levels' final databases of run R16 (the partitions' cells in grey, the top's coloured by unit).

## Release 1.1 and what is signed off

Release 1.1 is commit 1639acb (tag `release-1.1`). Run R16 (`runs/r16_clean_checkout.rst`) built its design and flow, which equal those of commit cbb6b56, with one `make signoff` in a fresh clone whose build folder began empty, and judged them; this README's figures are that run's. Commit 1639acb changes only the flat-timing check's guard on port budgets, and the flat-timing and clock-report steps ran again with it on run R16's layouts. Release 1.0 (commit 0456ef6, run R15) stands in `runs/r15_release.rst`.

- **`ttd_channel` is signed off**: its whole `signoff run` ended `SIGNOFF PASS` (30 passed, recording its figures), and its release run, `signoff run signoff/ttd_channel.toml --release`, ended `SIGNOFF PASS` (31 passed) against them. Its figures equal run R15's.
- **`iguazu_ttd` is not signed off.** Its whole run ended `SIGNOFF OPEN iguazu_ttd: 30 passed; open: goals`: every check passed but the die-area goal (6.765 mm2 against at most 6.6 mm2, set by the band's height), which stands in `signoff/pending` after three floorplans (`runs/r12_new_outline.rst`). Its release run on the same build, with those figures recorded, ended `SIGNOFF FAIL iguazu_ttd: 31 passed; failed: goals` (record 19 of 19): the die area is the one item between the top and release, as in run R15.
- The project's own checks pass on the same layouts: flat timing of both netlists at every mode and corner, the clock reports, scan shift through every chain, the four-state runs, and the target checks but the top's utilization (36.1% against 50%, the same band). In run R16's `make signoff` the flat-timing fault twin missed one of its three faults; the guard of commit 1639acb catches it, and the flat-timing steps ran again with it (Open).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.267 ns; top +0.089 ns on the partition's views; flat across the hierarchy +0.089 ns (+1.002 ns on paths across the partition boundary) | R16 |
| hold at every corner, 50 ps uncertainty | partition +0.037 ns (fast); top +0.065 ns (fast), +0.088 ns (typical), +0.099 ns (slow); flat +0.196 ns at slow, +0.027 ns at fast (+0.075 ns across the boundary) | R16 |
| slew, capacitance, fan-out, port buffers | pass at both levels (partition: worst SRAM input 0.592 ns against 0.595, worst load 291.1 fF; top: worst SRAM input 0.522 ns, worst load 287.2 fF); every port buffered | R16 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 119.8 ps, 0.392 ns at slow; top 96.0 ps, 0.164 ns at slow | R16 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): ring SRAMs 0.678 ns ahead of the partition's registers, queue SRAMs 0.988 ns ahead of the top's | R16 |
| partitions' boundary registers balanced with the top's registers at their ports | -0.081 to +0.183 ns from the top's registers at their ports at slow (run R15: +0.22 to +0.47 ns); flat hold across the boundary +0.075 ns at fast | R16 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R16 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (417, 417, 417, 415 flops), 4 + 1 at the top (565, 565, 565, 563 and 277); scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R16 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R16 |
| outline about 1.6:1 | 3,326.4 x 2,033.64 um (1.636:1) | R16 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2 (passes); top 6.765 mm2: **miss**, set by the band's height (three floorplans, `runs/r12_new_outline.rst`) | R16 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 36.1%: **miss**. The 50% band (53 rows) and the tallest within 6.6 mm2 (58 rows) overflowed global routing beside the queue macros in three floorplans, so the band is 70 rows (`runs/r12_new_outline.rst`) | R16 |
| channels between partitions at most 30 um | 20.16 um, empty | R16 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5 (sign-off `routing`); top: no wire above TopMetal1 (1,026 um on it); no fill above each level's top layer (`make targets-LEVEL`) | R16 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.091%, VSS 0.084%; top VDD 0.127%, VSS 0.125%, ideal supplies at the TopMetal1 pins | R16 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules) finds no marker; lvs, routing and antenna pass | R16 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R16 |
| throughput two beam samples per clock | 2.0 | R16 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d) are the only change after it (`doc/plan.rst`, RTL freeze).

## Open

- The die area: the top's band is 70 rows, so the top's logic takes 36.1% of its rows against 50% (run R16) and the die is 6.765 mm2 against 6.6 mm2 (`signoff/pending`). Every gcell row beside the queue macros was full in the 53- and 58-row floorplans; three floorplans were tried (`runs/r12_new_outline.rst`). The top is not signed off while this goal fails.
- `make signoff` of run R16 ended with one own-check step failing, `flat-timing-broken`: its third fault (port budgets counted from every level's registers) was not caught, because on run R16's layout that mean also picked a top register and the guard of commit cbb6b56 tested only that. Commit 1639acb measures the level's own reference register and compares; with it, `flat-timing-broken` failed on all three faults as it must, and `flat-timing` passed, on run R16's layouts. No `make signoff` from an empty folder has run at commit 1639acb itself.
- Both levels are built and judged with the flow platform's standard-cell Liberty (revision 0.1.3), which the flow and sign-off read, and the flat-timing check and the clock reports read it too. The kit's own copy (`libs.ref`, revision 0.1.4) has pin capacitance ranges that add about 2% at the slow corner. Flat timing of run R16's layouts with revision 0.1.4 misses: setup -0.160 ns at slow on 22 endpoints (the top's queue occupancy, -0.160 and -0.150 ns, and the Farrow units' last coefficient registers in each partition, -0.041 ns at worst) and hold -0.015 ns at fast on 10 scan inputs inside the partitions. Neither level has been closed against revision 0.1.4.
- Inside a partition the core reset still runs through a chain of one-drive buffers from the flow's repair: on run R16's worst recovery path at slow it takes 3.4 ns from `u_channel0/rst_n` to the register, against 2.8 ns at the top from the synchronizer to that pin. The partition's sign-off and flat timing pass with it (+1.002 ns).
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
