R23: the power changes rebuilt from an empty build folder
===========================================================

Run R23 built commit 04830aa with ``make signoff`` from an empty build folder, started 04:18 UTC.
Against run R22 it carries the top's RTL of release 1.3 (commit 3f2d431), the clock fan-out step after the tree (``flow/common/clock_fanout.tcl``) and the late-branch step judged by a branch's earliest and latest registers (``flow/common/clock_reach.tcl``, ``CLOCK_EARLY_NS`` = 0.3).
The partition's RTL is run R22's: ring banks read only at new positions and a clock gate on the next-segment register.
Threads as in runs R16 to R20.

Partition
---------

Built whole from 04:18 to 05:10 UTC.

.. code-block:: text

   Clock fan-out: clknet_1_0_0_u_trajectory\/segment_clk drove 16 loads, now 2 buffers of sg13g2_buf_16
   Clock fan-out: clknet_1_1_0_u_trajectory\/segment_clk drove 16 loads, now 2 buffers of sg13g2_buf_16
   Clock reach: 26 moves; register mean 1.680 ns at the slow corner
   Clock reach: 1671 port registers from 0.254 ns before to 0.179 ns after the mean at the slow corner
   ECO rounds   before the first -0.76 ns (rst_n recovery into bank_data, one resize), before the third +0.30 / +0.05 ns

   SIGNOFF PASS ttd_channel: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup             +0.272 ns (worst over modes and corners; u_window/bank_data[35] to ...c2[19] at slow, +0.295 ns)
   hold/func/fast    +0.037 ns
   port_skew/func/slow_1p08V_125C/clk  0.312 ns (at most 0.5), u_window/bank_data[92] at 1.438, mean 1.750
   fanout            worst clkbuf_5_0__f_gated_clk/X 8 (at most 8)
   power             54.489 mW

The port-register skew is 0.188 ns inside the limit (run R20: 0.464 ns, run R22 with the old step: 0.361 ns).
The SRAM branch's lead was not measured in this run (the clock report is among the own checks).

Energy per clock (``scripts/power_breakdown.py``, pJ):

================================  ========  ========  ========
kind                              R20       R23       change
================================  ========  ========  ========
SRAM reads                        144.04    71.63     −72.41
SRAM writes (as counted)          42.32     42.32     0
SRAM other                        6.47      7.17      +0.70
clock tree                        96.45     95.06     −1.39
registers                         113.95    109.12    −4.83
combinational                     147.38    148.43    +1.05
leakage                           0.05      0.05      0
total                             550.67    473.78    −76.89
total, mW                         63.331    54.489    −14.0%
================================  ========  ========  ========

On the steady workload (``signoff/power_steady/ttd_channel.toml``) the partition takes 54.662 mW (run R21 on release 1.3: 63.444 mW, −13.8%).
Each bank is read in 0.497 of the clocks, against every clock in run R20.
Counted by state, with the writes at their true rate, the partition takes 59.36 mW against 68.20 mW.

Top
---

Built whole on the partition's views from 05:10 to 06:24 UTC, with the top's RTL of release 1.3.
Its tree needed 9 delay buffers, as in run R20, and the fan-out step added none; global routing ended without overflow (2,528,949 um of wire, run R20 2,561,104 um).
Before its ECO round sign-off's extraction read setup +0.12 ns and hold +0.10 ns; 6 nets failed the antenna ratio after detailed routing (run R20: 9), which the round cleared.

.. code-block:: text

   signoff run signoff/iguazu_ttd.toml from 06:24 UTC: 23 checks passed (lock, design, size, bench, structure,
   crossings, equiv, placement, parasitics, corners, antenna, grid, slack, coverage, clocks, constrained,
   exceptions, sdc, macros, gatesim, power, rtl), then ir, routing, mutants and lvs passed (27 in all);
   electrical failed; then drc, levels, goals and faults passed; ended 07:51 UTC:
   SIGNOFF FAIL iguazu_ttd (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, record
   figures: setup +0.144 ns, hold +0.102 ns, latency 18, 2 samples a clock, 261.49 mW
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queue/_0794_/X 777.8 fF (at most 600)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_queue/u_queue_sram_low/wire2254/A 3.449 ns (at most 2.507),
        long_net_antenna2211/A 3.449 ns
   power             261.49 mW (each ttd_channel counts with the 54.49 mW of its own run)

The one net over its limits is the queue's write-data mux for bit 13 of the low SRAM (``u_queue/_0794_``, a ``mux2``), placed at x = 1,232 um beside the register file that drives its inputs, 690 um from the long-wire buffer ``wire2254`` (x = 549 um) that the placement put before the SRAM pin at x = 130 um, with a long-net diode beside that buffer.
Before the ECO round the net carried 0.49 pF against the ``mux2_1``'s 0.30 pF; the round sized the mux to ``mux2_2`` (limit 0.60 pF), so its check for drivers still over their limit, which puts a ``buf_16`` beside such a driver, found none, and the net's wiring, rebuilt for the new cell, came out at 777.8 fF.
A second round at the top would find the driver over its limit on the round's own extraction and buffer it; the top takes one round (``ECO_ROUNDS_iguazu_ttd``), so the net is not repaired in this run.

The top's energy per clock (pJ): partitions 2,202.66 -> 1,895.12, clock tree 118.22 -> 117.36, registers 145.92 -> 145.96, combinational 117.95 -> 115.16, queue SRAMs 0.02 -> 0.02; total 2,584.81 -> 2,273.66 (297.28 -> 261.49 mW, -12.0%).
On the steady workload (``signoff/power_steady/iguazu_ttd.toml``, each partition at its steady 54.662 mW) the block takes 262.07 mW, against 297.615 mW in run R21 (-11.9%).

Not run
-------

The top's sign-off run ended at 07:51 UTC, after the run's record was first landed; its lines above are from its log (``build/signoff_logs/iguazu_ttd.log`` of the run's build).
Its 17 figures were written to the ``runs/signoff.csv`` of the working tree that ran it and were not committed, so the top's rows there are release 1.3's.
The ``make signoff`` that ran it had begun the own checks (flat timing) when the session ended, and none of them finished.
The own checks (flat timing, corridor coupling, clock reports with the SRAM leads, scan shift, four-state, targets, partition comparison) did not run on run R23's layouts.
The hand-off views were not written from run R23.
