# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![The top's final GDS: four partitions along the south edge, each with its four ring SRAMs, and the band with the two queue SRAMs above them](doc/layout.png)

The picture is the top's final GDS (run R08), made by `make picture`.

## Targets and results

Runs R01 to R04 come from the RTL and flow of commit 1b09948, R05 and R06 from commit 9a97f50, and R07 and R08, the first full pass, from the RTL of commit cc62a8d (the freeze) and the flow of this commit; each run is recorded in `runs/`.
**Nothing is signed off.** Both levels have a GDS. The partition has a whole `signoff run` (run R07); the top's whole run stopped without a verdict after its routing check, and its last checks ran again as a partial run (run R08). Every miss found is listed in `signoff/pending` and below.
The partition's run passed 26 checks, drc and lvs among them, and ended `SIGNOFF FAIL` only on a superfluous pending row for `record` (since removed), with electrical, slack and antenna open.

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition setup -0.443 ns (24 endpoints, window to Farrow); top -1.552 ns (95 endpoints, beam unit sums); flat -1.779 ns: **miss** | R07, R08 |
| hold at every corner, 50 ps uncertainty | partition -0.056 ns at fast (one scan input); top -0.097 ns at slow (partition 3's samples into the band, 15 endpoints); flat across the hierarchy -0.589 ns at slow: **miss** | R07, R08 |
| slew, capacitance, port buffers | partition 29 pins over the slew limit, 5 over 300 fF; top 105 and 176, and 6 scan ports unbuffered: **miss** | R07, R08 |
| clock slew 150 ps at typical, clocks propagated | sign-off `clocks` passes at both levels | R07, R08 |
| SRAM clock about 0.8 ns ahead of the registers (review R9) | measured on the final layout at slow (`make clock-report-LEVEL`): 0.53 ns in the partition (**miss**; the flow's placement estimate read 0.79), 0.98 ns for the top's queue SRAMs | R07, R08 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous | bench |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both modes timed at every corner; 4 chains per partition, 4 + 1 at the top; scan shift through every chain of both final netlists passes (`make gate-sims`) | R07, R08 |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | sign-off `sdc` and `constrained` pass at both levels | R07, R08 |
| outline about 1.6:1 | 3,345.6 x 2,090.34 um (1.60:1) | R03 |
| utilization 52% partition, 50% top's own logic | 50.3% (partition); 30.6% (top band): **miss** | R05, R03 |
| channels between partitions at most 30 um | 20.16 um, empty | R03 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | routed: no wire on TopMetal2 at either level | R07, R08 |
| static IR drop 3% (1.5% + 1.5%) | sign-off `ir` passes in the partition (1.5% bar); the top's and the split not judged yet | R07, R08 |
| DRC, LVS, antennas | partition: drc, lvs and routing pass; one antenna miss (ratio 362 against 200 on one net into an SRAM address pin). Top: routing and antenna pass; drc and lvs not judged yet (their partial run had not ended at landing) | R07, R08 |
| latency at most 20 cycles, equal to the model's | 18 measured, model 18 | bench |
| throughput two beam samples per clock | 2.0 | bench |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 | R01 |

RTL freeze: the RTL is frozen at commit cc62a8d (`doc/plan.rst`, RTL freeze).

## Open

- A whole `signoff run` of the top to its verdict.
- Timing and electrical misses at both levels (above). The partition had one ECO round on the routed database; its buffers for long routed wires are off, since with them the incremental detailed route did not converge, and its own timing of the rebuilt nets was optimistic (it read +0.07 ns where sign-off reads -0.44). The top had no ECO round in this pass.
- The top was placed and routed on the partition's views after its first ECO trial; it was not rebuilt on the final views, which its sign-off reads. `make` from a clean checkout builds the top on the final views.
- The partitions' boundary registers are clocked 0.88 to 1.03 ns ahead of the top's registers at their ports (run R08's clock report): the top's tree is balanced to more latency than the partitions have, and flat timing shows the hold misses it causes.
- The partition's register skew is 0.75 ns between its gated and free clock branches.
- The top's band is larger than its measured logic needs (30.6% against 50%); the plan keeps the 302.4 um band of review finding R5.
- In gate-level runs from random starts the outputs in the power-on reset are judged only from the first clock edge in reset on (`doc/verification.rst`).
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The locked cell counts (36,000 per partition) are about twice the requirements' estimate of 18,000; the design at `FRAC_BITS` 8 has 25,270 logic cells per partition.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make` (`make handoff`) builds both levels to GDS and writes the hand-off views to `build/handoff/`: GDS, netlist, SPEF and SDC of each level, the partition's LEF and its Liberty view at each corner, and the pin order.
- `make signoff` builds both levels, runs `signoff run` on each (the partition first) and then the project's own checks, each with the twin that must fail on a bad input: flat timing, the clock reports, the scan shift and four-state simulations and the target checks. Its summary is `build/signoff_logs/summary.txt`.
- `make place-LEVEL`, `route-LEVEL`, `finish-LEVEL` build a level to that stage; the finish includes the ECO round (`flow/common/eco.tcl`). `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` writes `doc/layout.png` from the top's GDS.

Documents: `doc/plan.rst` (specification, floorplan, clocking and RTL freeze), `doc/interface.rst` (ports, registers, ring frames, conflict outcomes, resets), `doc/design_review.rst`, `doc/verification.rst`, `runs/runs.rst`.
