# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Floorplan of the top from run R12's final databases: four partitions along the south edge with their ring SRAMs, and above them the band with the queue SRAMs at the west end and the top's cells coloured by unit](doc/layout.png)

The picture is drawn by `make picture` from both levels' final databases of run R12 (the partitions' cells in grey, the top's coloured by unit).

## Targets and results

Runs R01 to R04 come from the RTL and flow of commit 1b09948, R05 and R06 from commit 9a97f50, R07 to R11 from the RTL of commit cc62a8d (the freeze), and R12 from the RTL of commit a28437c (the freeze with the beam unit's own copy of the applied gain); each run is recorded in `runs/` with the flow commit it ran.
**Nothing is signed off.** Run R12 built both levels to GDS with the flow of commit b4c3de5 (the partition's stages from commit a096bc7, which changed nothing in the partition's flow) and ran `make signoff` on that build: it is not a clean-checkout run, and release 1.0 has not been made.
The partition's whole `signoff run` ended `SIGNOFF OPEN` (27 passed; antenna, slack and clocks open), once its pending list had been brought to run R12's figures.
The top's whole run ended `SIGNOFF FAIL` (25 passed; failed: antenna, drc, goals; open: slack, electrical, levels). Its drc found no marker and failed only on the stale pending row of run R11's two markers, antenna failed for want of a pending row, and goals on the die area; the rows were brought to run R12 after the run, which was not repeated.
Every miss found is listed in `signoff/pending` and below.

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition -0.015 ns (1 endpoint, a read-data path that the ECO's delay cells lengthened); top -0.249 ns (7 endpoints, the beam unit's copy of the applied gain into its 20 x 9 bit partial products); flat across the hierarchy -0.614 ns (81 endpoints; -0.073 ns across the partition boundary): **miss** | R12 |
| hold at every corner, 50 ps uncertainty | partition +0.040 ns; top -0.305 ns at slow and -0.127 ns at typical (5 endpoints, the east queue macro's read address), +0.010 ns at fast; flat -0.353 ns at slow and -0.022 ns at fast (9 endpoints, +0.033 ns across the partition boundary): **miss** | R12 |
| slew, capacitance, fan-out, port buffers | partition passes (run R11's 6 SRAM input slews fixed by the ECO); top 1 net at 301.4 fF against 300: **miss**; every port buffered at both levels | R12 |
| clock slew 150 ps at typical, port-register skew 0.5 ns | partition: port-register skew 0.566 ns at slow and clock slew 357.3 ps at 3 read-data registers: **miss**; top: sign-off `clocks` passes (65.6 ps, port skew 0.139 ns) | R12 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured at slow (`make clock-report-LEVEL`): 0.865 ns ahead in the partition; the queue SRAMs 0.095 ns after the top's registers, since their early branch now runs 1 mm to the band's west end: **miss** | R12 |
| partitions' boundary registers balanced with the top's registers at their ports | 0.000 to 0.147 ns after the top's registers at their ports, at slow | R12 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous; sign-off `crossings` passes at both levels | R12 |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition, 4 + 1 at the top; scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R12 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R12 |
| outline about 1.6:1 | 3,326.4 x 2,033.64 um (1.636:1) | R12 |
| die area: partition at most 1,395,000 um2, top at most 6.6 mm2 | partition 1,380,831 um2 (passes); top 6.765 mm2: **miss**, set by the band's height | R12 |
| utilization 52% partition, 50% top's own logic | partition 51.9% of its rows by the synthesized logic; top 35.5%: **miss**. The 50% band (53 rows) and the tallest within 6.6 mm2 (58 rows) overflowed global routing beside the queue macros in three floorplans, so the band is 70 rows (`runs/r12_new_outline.rst`) | R12 |
| channels between partitions at most 30 um | 20.16 um, empty | R12 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | no wire above each level's top layer, but the ECO rounds filled TopMetal1 and TopMetal2 in the partition and TopMetal2 at the top with the platform's fill rules: **miss**; the ECO reads each level's own fill rules from the commit after the run, not yet built | R12 |
| static IR drop 3% (1.5% + 1.5%) | partition VDD 0.078%, VSS 0.074%; top VDD 0.094%, VSS 0.129%, ideal supplies at the TopMetal1 pins; both levels together VDD 0.172%, VSS 0.203% of 3% | R12 |
| DRC, LVS, antennas | partition: drc, lvs and routing pass, antenna **miss** (2 nets the ECO rebuilt, ratio 347 and 243). Top: drc finds no marker (run R11's two M2.b markers came from partition pads outside its outline that the abstract hid; the abstract now carries them), lvs and routing pass, antenna **miss** (3 nets on Metal3, ratio up to 652) | R12 |
| latency at most 20 cycles, equal to the model's | 18 measured (`bench_latency_cycles`, judged by sign-off's goal), model 18 | R12 |
| throughput two beam samples per clock | 2.0 | R12 |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells per partition at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 at the top | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d; the beam unit's copy of the applied gain (commit a28437c) is the one change after it (`doc/plan.rst`, RTL freeze).

## Open

- Setup at the top: the beam unit's 20 x 9 bit multiply with the applied gain's fan-out into 80 partial products does not fit one stage at the slow corner (-0.249 ns); its copy of the gain removed the 1.5 mm from the time base (run R11: -0.328 ns). A copy of the gain for each component is the next step. Flat setup misses by -0.614 ns on 81 endpoints.
- Hold at the queue SRAMs: with the queue macros at the band's west end, their early clock branch drives 1 mm of trunk from a delay cell and arrives 0.095 ns after the top's registers rather than about 0.8 ns before (-0.305 ns at slow). `flow/common/macro_clock.tcl` sizes that branch on placement parasitics; it needs its delay at the macros.
- The band: 70 rows, so the top's logic takes 35.5% of its rows against 50% and the die is 6.765 mm2 against 6.6 mm2. Every gcell row beside the queue macros was full in the 53- and 58-row floorplans (`runs/r12_new_outline.rst`).
- In the partition: setup -0.015 ns on one path whose fan-out the ECO split with delay cells (the ECO now bars them, not yet built), 2 antenna faults on nets the ECO rebuilt, port-register skew 0.566 ns and 357 ps of clock slew at 3 read-data registers.
- At the top: 3 antenna faults on Metal3 and 1 net at 301.4 fF.
- Fill on TopMetal1 and TopMetal2 drawn by the ECO rounds with the platform's rules (fixed in the flow after the run, not yet built).
- Run R12 is not a clean-checkout run, its two whole sign-off runs were not repeated with their final pending lists, and release 1.0 has not been made. The hand-off views of run R12 come from that build, not from a clean checkout.
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08, R11 and R12), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO rounds on the routed database (`flow/common/eco.tcl`, `ECO_ROUNDS_LEVEL`: two in the partition, one at the top). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` draws `doc/layout.png` from both levels' final databases.
- `make` (`make handoff`) builds both levels and then runs `make handoff-views`, which writes the hand-off views from the results that exist into `build/handoff/LEVEL/` and fails if any view cannot be written. It ran on run R12's layouts in 3 minutes; there the top's LEF obstructs TopMetal2 wherever run R12's fill lies on it.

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
