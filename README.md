# Iguazu-TTD

Iguazu-TTD is the true-time-delay steering block of a LEO ground-terminal receive beamformer, in IHP SG13G2 at 115 MHz.
It delays four subarray channels by programmed, slowly moving amounts (up to 8.5 us, with a cubic Lagrange interpolator for the fraction) and sums them into one beam, two complex samples per clock.
Four identical hardened partitions `ttd_channel` (each a 2,048-sample ring in four two-port 512x32 SRAMs, the trajectory integrators and four Farrow units) stand under the top `iguazu_ttd`, which holds the segment queue (two 256x32 SRAMs), the time base, the beam unit, the control-ring slave and the front-end's through bus.

![Top placement: four partitions along the south edge, the band with the queue macros above them](doc/layout.png)

The picture is the top after detailed placement (run R03), made by `make picture`.

## Targets and results

The figures come from the RTL and flow of commit 1b09948 (runs R01 to R04) and of commit 9a97f50 (runs R05 and R06); each run is recorded in `runs/`.
Nothing is signed off yet: the partition has been globally routed but not yet detailed-routed, the top has reached its clock tree only on the partition's earlier views, and `signoff run` has been run only on its function, coverage, crossing and early constraint checks.

| target | measured | run |
|---|---|---|
| core clock 115 MHz at slow, 1.08 V, 125 C (8.695 ns) | partition after global route WNS +0.02 ns (flow's estimate, not extracted); top after clock tree -0.03 ns on the partition's earlier views (estimate) | R05, R06 |
| setup uncertainty 0.26 ns, hold 50 ps, hold at fast | in the SDC; flow's hold slack over both corners +0.06 ns in the partition after global route, +0.05 ns at the top after its tree (estimate) | R05, R06 |
| control ring on its own 20 MHz clock | toggle handshakes; testbench passes with clk and ring_clk asynchronous | bench |
| modes `func` and `shift` at 20 MHz, full scan, clock gating | both mode SDCs pass the early sign-off; 4 chains per partition, 4 + 1 in the top; one clock gate per partition | CI |
| port budgets (3.5, 4.3, 3.9, 3.5, 25 ns) | in the SDC with `at_mean_arrival`; early sign-off passes at both levels | CI |
| outline about 1.6:1 | 3,345.6 x 2,090.34 um (1.60:1) | R03 |
| utilization 52% partition, 50% top's own logic | 50.3% (partition, strips included); 30.6% (top band): miss | R05, R03 |
| channels between partitions at most 30 um | 20.16 um, empty | R03 |
| pin edges | every port on its edge (floorplan check) | R02, R03 |
| layers Metal1 to TopMetal1, nothing on TopMetal2 | settings and placed databases checked | R02, R03 |
| static IR drop 3% (1.5% + 1.5%) | not run | -- |
| macros only from the new release | set-up drops `RM_IHPSG13_2P_1024x32_c2_bm_bist` | -- |
| latency at most 20 cycles, equal to the model's | 18 measured, model 18 | bench |
| throughput two beam samples per clock | 2.0 | bench |
| about 18,000 cells per partition, 12,000 top | 25,270 logic cells at `FRAC_BITS` 8 (the nearest of 8 to 12); 12,994 | R01 |

## Open

- Detailed routing, GDS, the partition's views from its final database, the top from its views to GDS, hand-off views (`make handoff`) and the whole `signoff run` at both levels.
- The SRAMs hang on an early clock branch (0.79 ns ahead of the register mean at the slow corner in the partition, run R05); the project's own clock and skew measurement on the final layout has not run.
- The top's tree balances its registers against the partitions' internal clock latency, which puts them at a mean of 4.8 ns at the slow corner (run R06); lowering the partition's insertion delay (2.1 to 3.0 ns behind its clock gate) is the next step of the clock work.
- The top's band is larger than its measured logic needs (30.6% against 50%); the plan keeps the 302.4 um band of review finding R5.
- Three mutants survive that no test within the specification can catch; `doc/verification.rst` gives the reasons.
- The scan shift and four-state simulations (`make gate-sims`) pass on netlists written from the partition's clock-tree database and the top's placed database (`SIM_STAGE=early`), not yet on final netlists. The target checks (`make targets-LEVEL`) have run only on placed databases. Flat timing and `make signoff` do not exist yet.
- Coverage runs in CI (100% of lines, 99.5% of branches at the top); the RTL is not frozen yet.

## Using it

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

- `make ci` (also `make test`) is the test command: the model's tests, the cases check, `signoff run --only lock,design,bench,mutants` at both levels, the partition through global placement with its early sign-off and the floorplan check (and that check seen to fail on a turned macro), and the top's synthesized netlist with its early sign-off.
- `make place-ttd_channel`, `make place-iguazu_ttd` build the levels through placement; `make check-floorplan-LEVEL` holds a placed level to its floorplan and scan targets.
- `make picture` writes `doc/layout.png`.

Documents: `doc/plan.rst` (specification, floorplan and clocking), `doc/interface.rst` (ports, registers, ring frames, conflict outcomes, resets), `doc/design_review.rst`, `doc/verification.rst`.
