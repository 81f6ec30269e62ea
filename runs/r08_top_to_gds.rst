R08: top to GDS and its ECO
============================

The top ``iguazu_ttd`` was built from synthesis to GDS on the partition's abstract written after run R07's first ECO round (its LEF with the clipped obstructions; see below).
The partition's final views, after its second ECO round, came later: the top was not placed and routed again on them, and its GDS takes the partition's final GDS.
Threads: four up to the clock tree, eight for routing, finish and the ECO round.

Partition pins
--------------

The first global route of the top stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_channel0/cfg_arm (ttd_channel).

The abstract covers each layer with one obstruction over the bounding box of all the partition's shapes.
The partition's Metal1 rails and Metal4 straps reach 0.22 um past its north and south edges, so every layer's obstruction did too, and covered the outer ends of the edge pins.
``scripts/clip_abstract.py`` now clips the obstructions on Metal2, Metal3 and Metal5, which hold no shape outside the outline, to the outline.

Clock tree
----------

With a buffer every 200 um the top's register tree is 10 to 11 buffers deep; its registers sit at a mean of 3.75 ns at the slow corner (4.8 ns in run R06, on the partition's views of run R04 and 100 um).
The queue SRAMs' early branch needed five delay cells.

.. code-block:: text

   SRAM clock: branch of 5 delay cells, slowest SRAM pin 2.917 ns, lead 0.830 ns at the slow corner
   [INFO RSZ-0032] Inserted 494 hold buffers.
   final |  2 | 39 | 21 | 0 | 9 | +0.0% | 0.004 | ... | u_channel2/ch_in_valid      (setup after the tree)

Global route
------------

.. code-block:: text

   first:   Metal3 18, Metal4 1, Metal5 9 overflows (28), between x = 1,500 and 1,900 um in the band,
            below the queue macros (through bus, samples to the beam unit, queue buses); Metal4 9% used
   second:  Metal3 0.15, Metal5 0.05 at the top's global route: 0 overflow
            flow's WNS -0.12 ns, TNS -0.43 ns (u_channel1/ch_in_valid); 230 hold buffers

Detailed route: 8,788 violations after the first iteration, 0 after the guides iterations; two antenna repair rounds (22 nets, then none); 46 minutes on eight threads.

Finish and ECO
--------------

The first GDS merge found no GDS for the partition (its LEF cell came out empty): the top's configuration now lists the partition's final GDS.
The top's ECO round, with sign-off's extraction, began at setup -1.55 ns and hold -0.10 ns; it added 529 long-wire buffers, 5 port buffers and 3 clock buffers and rebuilt 989 nets, and its detailed route still had 6,314 violations after three iterations.
It was stopped, and the top is signed off as the flow's finish left it (``ECO_ROUNDS_iguazu_ttd`` is 0).
The GDS was merged after the partition's final GDS existed.

Sign-off
--------

``signoff run signoff/iguazu_ttd.toml -j 8 --record`` (patience 4) ran its checks up to ``routing`` (1,255 s) and then stopped without a verdict line: the process was gone, and ir, lvs, drc, rtl, mutants, faults, levels and record have no result from it.
This is not a completed whole run.
Those checks were then started again with ``--only ir,lvs,drc,rtl,mutants,faults,levels`` and their own ``--out`` (a partial run, no sign-off); their results are at the end of this record.
The checks that the whole run did complete:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    11 of 11 items passed
   FAIL  electrical   slew/func/slow_1p08V_125C: 105 pins over; worst u_band0/seg_valid$_DFF_PN0_/D 3.477 ns (at most 2.507)
                      capacitance/func/slow_1p08V_125C: 176 pins over; worst u_band3/sample_data[16]$_DFF_PN0_/Q 450.7 fF (at most 300)
                      port_buffers: 6 ports meet logic with no buffer or pad between: scan_in[18], scan_in[19], scan_in[20], scan_out[16], scan_out[19] and 1 more
   FAIL  slack        setup/func/slow_1p08V_125C: -1.5523 ns, u_beam/g_component[0].sum[17]$_DFF_PN0_/Q to u_beam/g_component[0].partial_low[23]$_DFF_PN0_/D; 95 of 5858 endpoints miss
                      hold/func/slow_1p08V_125C: -0.097263 ns, u_channel3/smp_out_data[0] to u_band3/sample_data[0]$_DFF_PN0_/D; 15 endpoints
                      output_hold/func/slow_1p08V_125C: -0.093655 ns, u_channel3/scan_out[3] to scan_out[15]
                      hold/func/fast_1p32V_m40C: -0.024592 ns, u_channel3/sts_state[0] to u_band3/state[0]$_DFF_PN0_/D; 5 endpoints

The misses were written to ``signoff/pending`` while the run went on, so its log shows them as FAIL.
Also passed: lock, design, size, bench, structure, placement, grid, parasitics, equiv, corners, coverage, macros, exceptions, constrained, sdc and power.
Sign-off times the partitions by their Liberty views, not flat.

Flat timing and clock trees
---------------------------

``make flat-timing`` (both final netlists, each partition instance with the partition's extraction):

.. code-block:: text

   FLAT   func  slow  setup WNS   -1.779 ns  TNS   -154.187 ns  violations    363  crossing WNS   -0.479 ns
   FLAT   func  slow  hold  WNS   -0.589 ns  TNS    -21.156 ns  violations     61  crossing WNS   -0.078 ns
   FLAT   func  fast  setup WNS    3.109 ns  TNS      0.000 ns  violations      0  crossing WNS    3.138 ns
   FLAT   func  fast  hold  WNS   -0.279 ns  TNS    -12.179 ns  violations     74  crossing WNS   -0.049 ns
   FLAT   shift slow  setup WNS   17.219 ns  TNS      0.000 ns  violations      0
   FLAT   shift fast  setup WNS   21.993 ns  TNS      0.000 ns  violations      0

The worst crossing setup path is the core reset's recovery into ``u_channel1/u_window/bank_data[119]`` (-0.479 ns); the hold misses inside the hierarchy are worse than the Liberty views show (-0.589 against -0.097 ns).

``make clock-report-iguazu_ttd``, slow corner, ``func``:

.. code-block:: text

   top registers                 2194   3.906 / 3.956 / 4.033 ns   skew 0.127 ns
   queue SRAM clock pins            4   2.974 ns                   offset -0.982 ns
   u_channel0 clock entry           3   0.987 ns
   u_channel0 registers          1666   2.764 / 3.057 / 3.518 ns   skew 0.754 ns
   top registers at u_channel0    214   3.943 ns
   u_channel0 boundary registers  279   3.059 ns                   offset -0.884 ns
   u_channel1 boundary registers  279   2.933 ns                   offset -1.030 ns

The partitions' boundary registers run 0.88 to 1.03 ns ahead of the top registers at their ports: the top's tree delays its own registers to 3.96 ns, about 0.9 ns more than the partitions' entry (0.9 ns) and internal latency (2.2 ns) need.
That offset is the cause of the flat hold misses at the boundary, and balancing the top's tree to the partitions' measured latency is the first clock work of the next pass.

``make gate-sims``: the scan shift through all 21 chains and the four-state run pass on the top's final netlist with the partitions' final netlists; both fail on their planted faults, as they must.

Partial run of the last checks
------------------------------

``signoff run signoff/iguazu_ttd.toml --only ir,lvs,drc,rtl,mutants,faults,levels --out build/signoff_rest/iguazu_ttd -j 14``, as far as it had come when this record was written (28 minutes in):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1151 s
   PASS  rtl          7 of 7 items passed, 1171 s

ir, lvs, drc, faults and levels had no result yet; they are not judged in this run record, and the top's IR split, DRC and LVS stay open.

Whole run again, on the same layout
-----------------------------------

The whole run was started again later (``signoff run signoff/iguazu_ttd.toml -j 6 --out build/signoff_whole/iguazu_ttd``) and again stopped without a verdict, 40 minutes in, after ``routing``.
The kernel's log names the cause: its out-of-memory killer stopped the sign-off process (``python3``, 48 GB resident) on this 48 GiB machine, which had no swap.
This is also the likeliest cause of the first stop above.
With 56 GB of swap added, a third whole run (``-j 4``) held about 53 GB, resident and swapped, once its ``lvs`` step had begun, and had passed 22 checks, with electrical and slack open, when it was stopped at 1 h 52 min to give the machine to run R09's sign-off:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, crossings, placement, antenna, parasitics, corners, grid, bench,
         exceptions, clocks, constrained, sdc, power, coverage, macros, routing, gatesim, rtl
   OPEN  electrical, slack (as above)
   no result: ir, lvs, drc, mutants, faults, levels, record

``make signoff-LEVEL`` now refuses to start where memory and swap together are under the level's need (136 GB for the top since run R09).
