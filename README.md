# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![The top's final GDS: four partitions along the south edge, each with its four ring SRAMs, and the band with the two queue SRAMs above them](doc/layout.png)

The picture is the top's final GDS (run R11), made by `make picture`. The violet sheet over most of the die is the fill that the flow drew on the top metals, a miss listed below.

## Targets and results

Runs R01 to R04 come from the RTL and flow of commit 1b09948, R05 and R06 from commit 9a97f50, and R07 to R11 from the RTL of commit cc62a8d (the freeze); each run is recorded in `runs/`, with the flow commit it ran.
**Nothing is signed off.** Both levels have a GDS from `make` (run R11, flow of commit 2b44f4c). Every miss found is listed in `signoff/pending` and below.
Run R11 is the third pass: `make signoff` in a clean checkout, with each level's wire RC fitted to sign-off's extraction (`runs/r10_new_machine.rst`).
The partition's whole `signoff run` ended `SIGNOFF OPEN` once its pending list was brought up to date (26 passed; antenna, clocks and electrical open).
The top's first whole run ended `SIGNOFF FAIL` (26 passed; lvs failed, since the partition's second run had emptied its folder at that moment); it was repeated on the same layout once the partition's report stood, and ended `SIGNOFF OPEN` (27 passed; drc, slack, electrical and levels open).
Run R10, the second pass repeated on a new machine, ended OPEN in the partition and FAIL at the top (drc stopped for memory, faults out of disk).

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition setup +0.400 ns; top -0.328 ns (7 endpoints, the applied gain into the beam unit's partial products); flat across the hierarchy -0.537 ns (47 endpoints): **miss** | R11 |
| hold at every corner, 50 ps uncertainty | partition +0.023 ns; top +0.053 ns; flat +0.165 ns at slow and -0.013 ns at fast (12 endpoints): **miss** (flat) | R11 |
| slew, capacitance, port buffers | partition 6 SRAM input pins over their slew limit (0.626 ns against 0.595), 1 net over 300 fF (309 fF); top 15 slew pins (2.85 ns, in the beam unit) and 43 nets over 300 fF (345 fF); every port buffered at both levels: **miss** | R11 |
| clock slew 150 ps at typical, port-register skew | partition: 214.7 ps at 2 south-band input registers (**miss**), port-register skew 0.413 ns at slow (passes); top: sign-off `clocks` passes | R11 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured on the final layout at slow (`make clock-report-LEVEL`): 0.737 ns in the partition, 0.915 ns for the top's queue SRAMs | R11 |
| partitions' boundary registers balanced with the top's registers at their ports | 0.026 to 0.166 ns after them at slow (0.010 to 0.158 ns ahead in run R10) | R11 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous | bench |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition, 4 + 1 at the top; scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R11 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R11 |
| outline about 1.6:1 | 3,345.6 x 2,090.34 um (1.60:1) | R03 |
| utilization 52% partition, 50% top's own logic | 50.4% (partition); 30.5% (top band): **miss** | R11, R03 |
| channels between partitions at most 30 um | 20.16 um, empty | R03 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | no wire above each level's top layer, but the flow's fill drew shapes on TopMetal1 and TopMetal2 in the partition and on TopMetal2 at the top (runs R09 to R11): **miss**; the flow fills only the allowed layers from commit 1904256, not yet built | R11 |
| static IR drop 3% (1.5% + 1.5%) | partition 0.072% (VDD), 0.089% (VSS); top 0.078% (VDD), 0.100% (VSS), ideal supplies at the TopMetal1 pins; the split check passes: 0.150% on VDD and 0.189% on VSS of 3% (`make targets-iguazu_ttd`) | R11 |
| DRC, LVS, antennas | partition: drc (extra rules included), lvs and routing pass, antenna **miss** (2 read-data nets on Metal2, ratio 403 and 387). Top: antenna and routing pass; lvs passes, with the partition judged by its own run; drc finds 2 Metal2 spacing markers (M2.b) where top wires meet the north pins of u_channel0 and u_channel3: **miss** | R11 |
| latency at most 20 cycles, equal to the model's | 18 measured, model 18 | bench |
| throughput two beam samples per clock | 2.0 | bench |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d (`doc/plan.rst`, RTL freeze).

## Open

- Timing at the top: the beam unit's cells lie along 2.7 mm of the band, since the placer spreads every module over the half-empty band. They hold the top's setup miss (-0.33 ns) and most of its slew misses, and the flat setup miss (-0.54 ns). A region under the `beam_out` pins shortened its paths but overflowed the band's centre in a trial (run R09); a region the band can route is the next floorplan work.
- Capacitance at the top: 43 nets over 300 fF at the slow corner, the worst on the through bus's first stage (345 fF).
- In the partition: 2 read-data nets on Metal2 over the antenna ratio that the flow's repair left, 6 SRAM address inputs over their slew limit, 1 net over 300 fF, and a clock slew of 215 ps at 2 south-band input registers. Its register skew is 0.70 ns at slow (`make clock-report-ttd_channel`).
- Flat hold misses 13 ps at the fast corner on 12 endpoints, 6 ps of it across the partition boundary, where the partitions' boundary registers are now clocked 0.03 to 0.17 ns after the top's.
- DRC at the top: 2 Metal2 spacing faults where top wires meet partition pins at the partitions' north edge, seen only in the merged GDS (sign-off's `routing` check, on the LEF, passes); their cause is not traced yet.
- Fill on TopMetal1 and TopMetal2 (above). The flow now fills only the layers each level may draw (commit 1904256), and the target check fails on fill above a level's top layer; no layout has been built with it yet.
- The top's band is larger than its measured logic needs (30.6% against 50%); the plan keeps the 302.4 um band of review finding R5.
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make` (`make handoff`) builds both levels to GDS and writes the hand-off views to `build/handoff/`: GDS, netlist, SPEF and SDC of each level, the partition's LEF and its Liberty view at each corner, and the pin order.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`.
- The top's `signoff run` needs more memory than 48 GiB: its process holds about 60 GB from its lvs step on (runs R08 and R11), and its drc flattens the partitions unless the partition's own run has judged the same GDS, which outgrew memory and swap in run R10. `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 96 GB, so add swap files first (`fallocate`, `mkswap`, `swapon`). Its faults check copies the project with its build once for each fault, about 5 GB each, so keep about 40 GB of disk free as well.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes an ECO round (`flow/common/eco.tcl`) where `ECO_ROUNDS_LEVEL` asks for one, and neither level does. `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` writes `doc/layout.png` from the top's GDS.

Documents: `doc/plan.rst` (specification, floorplan, clocking and RTL freeze), `doc/interface.rst` (ports, registers, ring frames, conflict outcomes, resets), `doc/design_review.rst`, `doc/verification.rst`, `runs/runs.rst`.
