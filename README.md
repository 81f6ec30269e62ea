# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R15's final databases: four partitions along the south edge with their ring SRAMs, and above them the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `make picture` from both levels' final databases of run R15 (the partitions' cells in grey, the top's coloured by unit).

## Release 1.0 and what is signed off

Release 1.0 is commit 0456ef6 (tag `release-1.0`), built and judged in run R15 (`runs/r15_release.rst`); this README's figures are that run's, and the commits after it change no design or flow file: they hold the run's records, notes, the pending list brought to its results and the figures that its recording runs wrote to `runs/signoff.csv`.

- **`ttd_channel` is signed off**: its whole `signoff run` ended `SIGNOFF PASS` (30 passed, recording the figures), and its release run, `signoff run signoff/ttd_channel.toml --release`, ended `SIGNOFF PASS` (31 passed) against those figures.
- **`iguazu_ttd` is not signed off.** Its release run in run R15 ended `SIGNOFF FAIL` (26 passed). The one measured miss is the die-area goal (6.765 mm2 against at most 6.6 mm2, set by the band's height); `record` failed because `runs/signoff.csv` held no figures for the top yet, and antenna, slack, electrical and levels failed only on stale pending rows of run R12 under which every measured item passed (the rows were dropped after the run). A second release run on the same build, with the top's figures recorded (`--record --only` the checks that measure them) and the stale rows dropped, ended `SIGNOFF FAIL iguazu_ttd: 31 passed; failed: goals`: the die area is the one item between the top and release. The project's own flat timing across the hierarchy also fails (below).
- Run R15 is not an empty-folder build: it ran `make signoff` in a fresh clone of commit 0456ef6 whose build folder began as a copy of run R14's partition (commit 6593ed6, whose stage inputs equal release 1.0's), so the partition's stages up to routing are run R14's and its finish, ECO rounds, views and every top stage ran in run R15. The last build from an empty folder is run R13 (commit 352e43e), whose partition missed on antenna, one slew and port skew (`runs/r13_clean_checkout.rst`).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition +0.267 ns; top +0.184 ns on the partition's views; flat across the hierarchy -0.189 ns (31 endpoints, all the core reset's recovery into partition registers): **miss** | R15 |
| hold at every corner, 50 ps uncertainty | partition +0.037 ns (fast); top +0.055 ns (fast), +0.176 ns (typical), +0.273 ns (slow); flat +0.115 ns at slow, -0.037 ns at fast (169 endpoints, all from top registers into the partitions): **miss** | R15 |
| slew, capacitance, fan-out, port buffers | pass at both levels (partition: worst SRAM input 0.592 ns against 0.595, worst load 291.1 fF; top: worst load 298.8 fF); every port buffered | R15 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition 119.8 ps, 0.392 ns at slow; top 104.6 ps, 0.141 ns at slow | R15 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): ring SRAMs 0.697 ns ahead of the partition's registers, queue SRAMs 0.920 ns ahead of the top's (run R12: 0.095 ns after them) | R15 |
| partitions' boundary registers balanced with the top's registers at their ports | 0.22 to 0.48 ns after the top's registers at their ports at slow (run R12: 0.00 to 0.15 ns); flat hold across the boundary misses by 0.037 ns at fast: **miss** | R15 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R15 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition (417, 417, 417, 415 flops), 4 + 1 at the top; scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R15 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R15 |
| outline about 1.6:1 | 3,326.4 x 2,033.64 um (1.636:1) | R15 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2 (passes); top 6.765 mm2: **miss**, set by the band's height (three floorplans, `runs/r12_new_outline.rst`) | R15 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 36.1%: **miss**. The 50% band (53 rows) and the tallest within 6.6 mm2 (58 rows) overflowed global routing beside the queue macros in three floorplans, so the band is 70 rows (`runs/r12_new_outline.rst`) | R15 |
| channels between partitions at most 30 um | 20.16 um, empty | R15 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | partition: no wire above Metal5 (sign-off `routing`); top: no wire above TopMetal1 (722 um on it); no fill above each level's top layer (`make targets-LEVEL`; run R12 had fill on TopMetal1 and TopMetal2) | R15 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.091%, VSS 0.084%; top VDD 0.110%, VSS 0.137%, ideal supplies at the TopMetal1 pins | R15 |
| DRC, LVS, antennas | partition: drc (862 rules), lvs, routing and antenna pass; top: drc (590 rules) finds no marker; lvs, routing and antenna pass (run R12: 3 antenna nets) | R15 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R15 |
| throughput two beam samples per clock | 2.0 | R15 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copies of the applied gain (commit a28437c, then one copy for each component from commit b48068d) are the only change after it (`doc/plan.rst`, RTL freeze).

## Open

- The die area: the top's band is 70 rows, so the top's logic takes 36.1% of its rows against 50% (run R15) and the die is 6.765 mm2 against 6.6 mm2 (`signoff/pending`). Every gcell row beside the queue macros was full in the 53- and 58-row floorplans; three floorplans were tried (`runs/r12_new_outline.rst`).
- Flat timing across the partition boundary (`make flat-timing`, run R15): hold at the fast corner misses by 0.037 ns on 169 paths from top registers into the partitions, and the core reset's recovery at the slow corner by 0.189 ns on 31 partition registers. The partitions' boundary registers sit 0.22 to 0.48 ns after the top's registers at their ports: the top trims its delay chain to the partition view's insertion delay less a 0.65 ns margin measured in run R08, which the partition's changed clock tree no longer matches. The top's sign-off, which reads the partition's views, passes both; the margin wants measuring again, and the reset's chains of one-drive buffers want stronger drivers.
- The top's release run fails on the die-area goal alone (its second release run in run R15, `runs/r15_release.rst`).
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`. Its runs record their figures in `runs/signoff.csv` (`SIGNOFF_FLAGS`, by default `--record`); `SIGNOFF_FLAGS_LEVEL` adds flags for one level, so run R15 ran `make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release`. A release run (`signoff run signoff/LEVEL.toml --release`) compares its figures with the recorded ones, and nothing may be open.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: three in the partition, one at the top). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran on run R15's layouts in 3 minutes and wrote every view; with no fill above TopMetal1, the top's LEF obstructs no TopMetal2.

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
