# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![The top's final GDS: four partitions along the south edge, each with its four ring SRAMs, and the band with the two queue SRAMs above them](doc/layout.png)

The picture is the top's final GDS (run R09), made by `make picture`.

## Targets and results

Runs R01 to R04 come from the RTL and flow of commit 1b09948, R05 and R06 from commit 9a97f50, R07 and R08, the first full pass, and R09, the second pass from a clean build, from the RTL of commit cc62a8d (the freeze); each run is recorded in `runs/`, with the flow commit it ran.
**Nothing is signed off.** Both levels have a GDS from `make` (run R09). Every miss found is listed in `signoff/pending` and below.
The partition's whole `signoff run` (run R09) passed 25 checks, drc, lvs and ir among them, and ended `SIGNOFF FAIL`: its antenna check failed on a pending row with nothing under it (the miss of run R07 is gone; the row is removed) and its clocks check on a new port-skew miss (now listed); slack and electrical are open. Repeated on the same layout with the pending list brought up to date, it ended `SIGNOFF OPEN` (26 passed; slack, clocks and electrical open).
The top's whole run (run R09) had not ended at landing, about 3 hours in: it had passed 24 checks, ir among them; its lvs stopped inside the partition, which nothing shows clean (the partition's run is not PASS and its `[[macro]]` gives no SPICE netlist; listed); slack and electrical are open; drc, faults, levels and record were still running.

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition setup -0.554 ns (22 endpoints, read-address registers beside bank 0); top -1.387 ns (69 endpoints, band samples into the beam unit); flat across the hierarchy -1.692 ns: **miss** | R09 |
| hold at every corner, 50 ps uncertainty | partition -0.070 ns at fast (4 endpoints, read stage); top -0.026 ns at slow (1 endpoint, partition 3's sample valid into band 3); flat -0.036 ns at slow, -0.118 ns at fast: **miss** | R09 |
| slew, capacitance, port buffers | partition 38 pins over the slew limit, 1 over 300 fF; top 102 and 173; every port buffered at both levels: **miss** | R09 |
| clock slew 150 ps at typical, port-register skew | top: sign-off `clocks` passes; partition: port-register skew 0.668 ns at slow against 0.5 (37 read-address registers): **miss** | R09 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured on the final layout at slow (`make clock-report-LEVEL`): 0.820 ns in the partition, 0.990 ns for the top's queue SRAMs | R09 |
| partitions' boundary registers balanced with the top's registers at their ports | 0.010 to 0.158 ns ahead at slow (0.88 to 1.03 ns in run R08) | R09 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous | bench |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition, 4 + 1 at the top; scan shift through every chain of both final netlists passes (`make scan-shift-LEVEL`), and the four-state runs | R09 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R09 |
| outline about 1.6:1 | 3,345.6 x 2,090.34 um (1.60:1) | R03 |
| utilization 52% partition, 50% top's own logic | 50.4% (partition); 30.6% (top band): **miss** | R09, R03 |
| channels between partitions at most 30 um | 20.16 um, empty | R03 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | routed: no wire on TopMetal2 at either level | R09 |
| static IR drop 3% (1.5% + 1.5%) | partition 0.072% (VDD), 0.061% (VSS); top 0.08% on each rail (its `ir` passes, ideal supplies at the TopMetal1 pins); the split check `make targets-iguazu_ttd` needs the top's finished report and has not run | R09 |
| DRC, LVS, antennas | partition: drc, lvs, antenna and routing pass. Top: antenna and routing pass; lvs stopped inside the partition (**open**); drc not judged at landing | R09 |
| latency at most 20 cycles, equal to the model's | 18 measured, model 18 | bench |
| throughput two beam samples per clock | 2.0 | bench |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d (`doc/plan.rst`, RTL freeze).

## Open

- The top's whole sign-off to its verdict: its drc runs four KLayout decks side by side at about 36 GB of address space each, which on this machine ran in swap. Its lvs needs the partition signed off or the partition's SPICE netlist under its `[[macro]]`.
- Timing and electrical misses at both levels (above). At the top they come from the beam unit, whose cells lie along 2.7 mm of the band: the placer spreads every module over the half-empty band. A region under the `beam_out` pins shortened its paths but overflowed the band's centre in a trial (run R09); a region the band can route is the next floorplan work. An ECO round at the top made setup worse (-4.89 ns in a trial), so the top has none.
- In the partition, the read-address registers beside bank 0 get their data over about 1,400 um of wire from the middle band and their clock over 1,070 um from a tree buffer in the middle: they hold the partition's setup, slew and port-skew misses. Its ECO round's buffers for long data wires are off, since with them the incremental detailed route did not converge (run R07).
- The partition's register skew is 0.99 ns at slow (run R09's clock report), between its gated and free branches and the far registers above.
- The top's whole sign-off needs more memory than this 48 GiB machine has: its sign-off process held about 53 GB once its lvs step had begun, and was killed twice without swap (run R08). `make signoff-iguazu_ttd` refuses to start under 136 GB of memory and swap.
- The top's band is larger than its measured logic needs (30.6% against 50%); the plan keeps the 302.4 um band of review finding R5.
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make` (`make handoff`) builds both levels to GDS and writes the hand-off views to `build/handoff/`: GDS, netlist, SPEF and SDC of each level, the partition's LEF and its Liberty view at each corner, and the pin order.
- `make signoff` builds both levels, runs `signoff run` on each (the partition's beside the top's build) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`.
- The top's `signoff run` needs far more memory than 48 GiB: its process held about 53 GB from its lvs step on (run R08), and its drc brought memory and swap in use to about 132 GB (run R09). `make signoff-iguazu_ttd` fails at once unless memory and swap together reach 136 GB; on a 48 GiB machine add about 90 GB of swap files first (`fallocate`, `mkswap`, `swapon`) and keep that much disk free besides.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO round (`flow/common/eco.tcl`). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` writes `doc/layout.png` from the top's GDS.

Documents: `doc/plan.rst` (specification, floorplan, clocking and RTL freeze), `doc/interface.rst` (ports, registers, ring frames, conflict outcomes, resets), `doc/design_review.rst`, `doc/verification.rst`, `runs/runs.rst`.
