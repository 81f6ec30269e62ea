Runs
====

Slow corner (slow_1p08V_125C), 5% OCV, 0.26 ns setup uncertainty, ideal clocks before the clock tree.
Hold, global-route overflow and DRC are not measured before routing; a dash means the run did not reach that point or did not measure it.
Sign-off rows give sign-off's worst setup, TNS and hold over all corners; hold at sign-off is the worst corner's.

=====  ===========  ========================  ==============  ========  =========  =========  ========  =====  ============================================
run    level        FRAC_BITS, outline (um)   stage reached   WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC    area
=====  ===========  ========================  ==============  ========  =========  =========  ========  =====  ============================================
R01    both         8, 10, 12                 synthesis       --        --         --         --        --     25,270 / 28,936 / 32,081 logic cells (partition); 12,994 (top)
R02    ttd_channel  10, 755 x 1,640           detailed place  -3.92     -3,516.91  --         --        --     71% of free area
R02    ttd_channel  10, 826.56 x 1,769.04     detailed place  -0.67     -55.35     --         --        --     51.9% of free area
R02    ttd_channel  8, 811.2 x 1,731.24       detailed place  -0.04     -0.04      --         --        --     50.3% of free area (54.0% with flow cells)
R03    iguazu_ttd   8, 3,345.6 x 2,090.34     global place    -82.32    --         --         --        --     --
R03    iguazu_ttd   8, 3,345.6 x 2,090.34     detailed place  -0.26     -0.43      --         --        --     30.6% of band free area
R03    iguazu_ttd   8, 3,345.6 x 2,090.34     detailed place  -0.02     -0.05      --         --        --     30.6% of band free area
R04    ttd_channel  10, 826.56 x 1,769.04     clock tree      -1.32     -608.83    0.05       --        --     520 hold buffers
R05    ttd_channel  8, 811.2 x 1,731.24       global route    --        --         --         24,313    --     first bands, open strips
R05    ttd_channel  8, 811.2 x 1,731.24       clock tree      +0.28     0.00       +0.05      --        --     banks moved, strips blocked; 252 hold buffers
R05    ttd_channel  8, 811.2 x 1,731.24       global route    +0.02     0.00       +0.06      0         --     50.3% of free area by synthesized logic
R05    ttd_channel  8, 811.2 x 1,731.24       detailed route  --        --         --         --        0      router's own count; not extracted
R06    iguazu_ttd   8, 3,345.6 x 2,090.34     clock tree      -0.03     -0.03      +0.05      --        --     estimate on R04's partition views; 646 hold buffers
R07    ttd_channel  8, 811.2 x 1,731.24       detailed route  +0.03     0.00       --         0         0      flow's figures; 0 router violations
R07    ttd_channel  8, 811.2 x 1,731.24       sign-off        -0.57     --         -0.080     --        --     before the ECO; 5 checks failed
R07    ttd_channel  8, 811.2 x 1,731.24       sign-off        -0.44     -5.57      -0.056     --        --     after one ECO round and a new fill; electrical, slack, antenna open
R08    iguazu_ttd   8, 3,345.6 x 2,090.34     global route    -0.12     -0.43      +0.05      28 / 0    --     first / second adjustments; 230 hold buffers
R08    iguazu_ttd   8, 3,345.6 x 2,090.34     sign-off        -1.55     -49.49     -0.097     --        --     no ECO round; electrical, slack open; flat: -1.78 setup, -0.59 hold
R09    ttd_channel  8, 811.2 x 1,731.24       clock tree      +0.25     0.00       +0.05      --        --     200 um buffers; 240 hold buffers
R09    ttd_channel  8, 811.2 x 1,731.24       global route    +0.00     0.00       +0.05      0         --     42 hold buffers
R09    ttd_channel  8, 811.2 x 1,731.24       detailed route  --        --         --         --        0      router's own count
R09    ttd_channel  8, 811.2 x 1,731.24       sign-off        -0.55     -5.04      -0.070     --        --     after one ECO round; electrical, slack open; clocks (port skew) failed
R09    iguazu_ttd   8, 3,345.6 x 2,090.34     clock tree      +0.00     0.00       +0.05      --        --     delay chain trimmed by 10 buffers; 191 hold buffers
R09    iguazu_ttd   8, 3,345.6 x 2,090.34     global route    -0.06     -0.10      +0.05      0         --     port buffers before routing
R09    iguazu_ttd   8, 3,345.6 x 2,090.34     detailed route  --        --         --         --        0      router's own count
R09    iguazu_ttd   8, 3,345.6 x 2,090.34     sign-off        -1.39     -30.12     -0.026     --        --     no ECO round; electrical, slack open; flat: -1.69 setup, -0.04 hold
R10    ttd_channel  8, 811.2 x 1,731.24       sign-off        -0.55     -5.04      -0.070     --        --     R09 repeated on a new machine; whole run OPEN
R10    iguazu_ttd   8, 3,345.6 x 2,090.34     sign-off        -1.39     -30.12     -0.026     --        --     R09 repeated; whole run FAIL: drc stopped for memory, faults out of disk
R10    ttd_channel  8, 811.2 x 1,731.24       sign-off        +0.24     0.00       +0.009     0         --     trial: fitted wire RC, no ECO round (timing checks only)
R10    iguazu_ttd   8, 3,345.6 x 2,090.34     sign-off        -0.27     -0.78      +0.039     0         --     trial: fitted wire RC on R10's partition views (timing checks only)
R11    ttd_channel  8, 811.2 x 1,731.24       global route    -0.02     -0.03      --         0         --     fitted wire RC; 3 port buffers before routing
R11    ttd_channel  8, 811.2 x 1,731.24       sign-off        +0.40     0.00       +0.023     --        --     no ECO round; electrical, clocks (clock slew), antenna open
R11    iguazu_ttd   8, 3,345.6 x 2,090.34     global route    -0.29     -0.48      --         0         --     fitted wire RC; 6 port buffers before routing
R11    iguazu_ttd   8, 3,345.6 x 2,090.34     sign-off        -0.33     -1.17      +0.053     --        2      repeated whole run OPEN; drc: 2 M2.b at partition pins; flat: -0.54 setup, -0.013 hold
R12    ttd_channel  8, 787.2 x 1,753.92       global route    --        --         --         2,061     --     50.4 um strips, half of Metal2 to global routing; 51.9% of free area
R12    ttd_channel  8, 787.2 x 1,753.92       global route    -0.04     --         --         0         --     80% of Metal2 to global routing
R12    ttd_channel  8, 787.2 x 1,753.92       sign-off        -0.76     -15.22     --         --        --     after one ECO round (timing checks); detailed route started at 11,258 violations
R12    ttd_channel  8, 787.2 x 1,753.92       sign-off        -1.15     -26.72     --         --        --     after two ECO rounds with one-drive buffers (timing checks)
R12    iguazu_ttd   8, 3,249.6 x 2,010.96     global route    --        --         --         12,885    --     53-row band, queue macros at the west end (trial views); not converged
R12    iguazu_ttd   8, 3,249.6 x 2,010.96     resized place   -22.4     --         --         --        --     53-row band, queue macros at both ends (trial views)
R12    iguazu_ttd   8, 3,249.6 x 2,029.86     global route    --        --         --         6,387     --     58-row band, queue macros at the west end (trial views); not converged
R12    iguazu_ttd   8, 3,326.4 x 2,033.64     global route    +0.01     0.00       +0.05      0         --     70-row band, queue macros at the west end (trial views)
R12    ttd_channel  8, 806.4 x 1,712.34       global route    -0.07     --         --         0         --     60 um strips; 51.9% of free area
R12    ttd_channel  8, 806.4 x 1,712.34       sign-off        -0.02     -0.02      +0.040     --        --     two ECO rounds; antenna, clocks (port skew, clock slew) open
R12    iguazu_ttd   8, 3,326.4 x 2,033.64     global route    -0.06     -0.10      +0.07      0         --     70-row band on the partition's views; 577 hold buffers
R12    iguazu_ttd   8, 3,326.4 x 2,033.64     sign-off        -0.25     -0.79      -0.305     --        0      one ECO round; flat: -0.61 setup, -0.35 hold; 35.5% of rows
R13    ttd_channel  8, 806.4 x 1,712.34       global route    -0.12     --         --         0         --     clean checkout; clock reach, first version
R13    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.23     0.00       +0.038     --        0      two ECO rounds; antenna 1 net, 1 SRAM slew, port skew 0.654 ns
R13    iguazu_ttd   8, 3,326.4 x 2,033.64     global route    -0.03     -0.06      --         0         --     gain copies; SRAM branch root first
R13    iguazu_ttd   8, 3,326.4 x 2,033.64     final           +0.09     0.00       +0.044     --        --     partial sign-off run: slack, clocks, antenna pass; 1 net 308.6 fF
R14    ttd_channel  8, 806.4 x 1,712.34       global route    0.00      0.00       --         0         --     clock reach, second version
R14    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.27     0.00       +0.037     --        --     stopped before drc; clocks, antenna pass; 1 net 340.7 fF
R15    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.27     0.00       +0.037     --        0      release 1.0; three ECO rounds; SIGNOFF PASS, release PASS
R15    iguazu_ttd   8, 3,326.4 x 2,033.64     sign-off        +0.18     0.00       +0.055     --        0      release runs FAIL on die area (and record, first); flat: -0.19 / -0.04
R16    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.27     0.00       +0.037     --        0      empty build folder; equal to R15; SIGNOFF PASS, release PASS
R16    iguazu_ttd   8, 3,326.4 x 2,033.64     global route    +0.05     0.00       --         0         --     reset drive, margin 0.40 ns; 477 hold buffers
R16    iguazu_ttd   8, 3,326.4 x 2,033.64     sign-off        +0.09     0.00       +0.065     --        0      SIGNOFF OPEN on die area alone; flat: +0.09 / +0.03, pass
R17    iguazu_ttd   8, 3,326.4 x 1,969.38     global route    --        --         --         4,213     --     53-row band, Metal5 straps thinned; not converged
R17    iguazu_ttd   8, 3,326.4 x 1,969.38     global route    --        --         --         1,587     --     53 rows, 117.6 um corridor (trial abstract), channels closed
R17    iguazu_ttd   8, 3,326.4 x 1,969.38     global route    --        --         --         218       --     53 rows, channels open level with the corridor
R17    iguazu_ttd   8, 3,326.4 x 1,980.72     global route    --        --         --         3         --     56 rows, channels open level with the corridor
R17    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.05     0.00       +0.028     --        0      117.6 um Metal5 corridor; SIGNOFF PASS
R17    iguazu_ttd   8, 3,326.4 x 1,980.72     global route    -0.05     --         --         0         --     56 rows, all of Metal5 to global routing; 1.68:1
R17    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         0         --     10.08 um gaps, 54 rows over a 37.8 um strip; 51% of rows
R17    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.06     0.00       +0.042     --        0      corridor and reset drive; SIGNOFF PASS
R17    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    +0.17     0.00       --         0         --     56 rows over a 30.24 um strip, built; 50.6% of rows
R17    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.66     0.00       +0.065     --        0      before its ECO round: FAIL on antenna (37), electrical (12); goals pass
R18    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.06     0.00       +0.042     --        0      empty build folder; equal to R17; SIGNOFF PASS, release PASS
R18    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         0         --     diodes at gates over 150 um from their drivers (2,391)
R18    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.10     0.00       +0.078     --        0      release 1.2; ECO round ends; SIGNOFF PASS; flat: +0.08 / +0.01
R19    ttd_channel  8, 806.4 x 1,712.34       sign-off        -0.16     -0.72      +0.010     --        --     R18's layout with revision 0.1.4 (timing only): Farrow c3, c1
R19    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        -0.18     -0.61      +0.055     --        --     R18's layout with revision 0.1.4 (timing only): queue occupancy
R19    ttd_channel  8, 806.4 x 1,712.34       global route    --        --         --         3,366     --     revision 0.1.4 alone (commit 0b7a6d5); 313 nets across banks 2, 3
R19    ttd_channel  8, 806.4 x 1,712.34       global route    -0.15     -0.70      --         0         --     window north, coefficient sums (081d4a3); routed +0.14 before ECO
R19    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.24     0.00       +0.033     --        0      empty build, 0308c5c, revision 0.1.4; SIGNOFF PASS, release PASS
R19    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         0         --     clock margin 0.25, hold margin 0.12 (697 hold buffers); 2,428 diodes
R19    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.14     0.00       +0.107     --        0      empty build, 0308c5c, revision 0.1.4; SIGNOFF PASS; flat: +0.14 / +0.03
R20    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.24     0.00       +0.033     --        0      empty build, bc2622b, release 1.3; SIGNOFF PASS, release PASS; R19's figures
R20    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         --        --     diode trials on R19's clock tree: 18 to 31 pins over slew, none kept
R20    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.14     0.00       +0.107     --        0      empty build, bc2622b, release 1.3; SIGNOFF PASS, release PASS; layout = R19
R21    both         8, R20's layouts          power           --        --         --         --        --     63.33 / 297.28 mW stock, 63.44 / 297.62 mW steady (typical)
R22    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.07     0.00       +0.034     --        0      ring reads halved, 54.72 mW; SIGNOFF FAIL: clock fan-out 16
R22    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         134       --     top clock gates: 68 delay buffers; stopped
R22    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         3         --     trial T1: no command gate, fan-out step; gates taken back
R23    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.27     0.00       +0.037     0         0      empty build, 04830aa; SIGNOFF PASS; 54.49 mW (-14.0%); port skew 0.312
R23    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.14     0.00       +0.102     0         0      empty build, 04830aa; SIGNOFF FAIL: 30 passed, electrical (1 net); 261.49 mW (-12.0%)
R24    iguazu_ttd   8, 3,276.0 x 1,995.84     ECO round       +0.15     0.00       +0.102     --        0      trial T2: second ECO round on R23's top, 1 capacitance buffer; electrical passes
R24    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.27     0.00       +0.037     0         0      empty build, d931c5d; SIGNOFF PASS, release run PASS; = R23; 54.49 mW (-14.0%)
R24    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.15     0.00       +0.102     0         0      empty build, d931c5d; SIGNOFF PASS, release run PASS; 261.49 mW (-12.0%)
R24    both         8, R24's layouts          flat timing     -0.40     -1.20      +0.027     --        --     own check fails: reset recovery into u_channel1; release 1.4 not made
R24    ttd_channel  8, 806.4 x 1,712.34       ECO round 3     +0.29     0.00       +0.044     0         0      trial T3: rst_n budget 3.5 ns; flat with R24's top +0.151 (+0.620 across); 300.6 fF
R24    ttd_channel  8, 806.4 x 1,712.34       ECO round 4     +0.29     0.00       +0.044     0         0      trial T3b: a fourth round on T3 changes nothing; 300.6 fF stays
R24    ttd_channel  8, 806.4 x 1,712.34       ECO round 3     +0.29     0.00       +0.044     0         0      trial T4: T3 and a setup repair after the last repair; as T3 (+0.624 across); not kept
R25    ttd_channel  8, 806.4 x 1,712.34       ECO round 3     -0.12     -0.71      +0.044     0         0      trial T5: T3 with the ECO's 98% capacitance step; 1 slew pin over (0.620 ns)
R25    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.24     0.00       +0.041     0         0      empty build, 8b3c614; SIGNOFF PASS, release run PASS; 54.61 mW (-13.8%); port skew 0.363
R25    both         8, R25 and R24 layouts    flat timing     +0.15     0.00       +0.035     --        --     partition of R25 with R24's top: passes, +0.876 across the boundary at slow
R25    iguazu_ttd   8, 3,276.0 x 1,995.84     ECO round 3     +0.20     0.00       +0.100     0         0      empty build, 8b3c614; rounds end in the third; sign-off stopped, 22 passed
R25    both         8, R25's layouts          flat timing     -0.22     -1.53      -0.013     --        --     own check fails: top reset tree (buf_1, 266 fF); hold in u_channel0 (clock detour)
R25    iguazu_ttd   8, 3,276.0 x 1,995.84     ECO round 4     +0.22     0.00       +0.103     --        --     trial T6: reset tree sized on the extraction; flat recovery +0.219, hold -0.013
R25    iguazu_ttd   8, 3,276.0 x 1,995.84     global route    --        --         --         GRT-0116  --     trial T7: a buffer at each partition clock pin; congestion after the flow's repair
R26    ttd_channel  8, 806.4 x 1,712.34       sign-off        +0.22     0.00       +0.045     0         0      empty build, 143a5eb; SIGNOFF PASS; 54.66 mW; port skew 0.350; clock port buffer
R26    iguazu_ttd   8, 3,276.0 x 1,995.84     ECO round 3     +0.29     0.00       +0.120     0         0      empty build, 143a5eb; ring slave mended; rounds end in the third
R26    both         8, R26's layouts          flat timing     +0.22     0.00       +0.045     --        --     own check passes: +1.915 across the boundary, reset recovery +2.283
R26    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        --        --         --         --        --     first start: gatesim fails 24 of 24 (partition RTL assertion before reset); stopped
R26    iguazu_ttd   8, 3,276.0 x 1,995.84     sign-off        +0.28     0.00       +0.116     --        --     second start at 1030ec6: FAIL, 30 passed, levels failed (partition run predates the RTL guard); 261.67 mW
R27    ttd_channel  8, R26's layout             sign-off        +0.22     0.00       +0.045     0         0      at 066b312 on R26's build; SIGNOFF PASS, 30 passed; figures = R26
R27    iguazu_ttd   8, R26's layout             sign-off        +0.28     0.00       +0.116     0         0      at 066b312 on R26's build; SIGNOFF PASS, 31 passed (second run; first: stale pending row)
R28    iguazu_ttd   8, R26's layout           bench, faults   --        --         --         --        --     held-read run catches a late response given to a refused frame; faults 8 of 8
=====  ===========  ========================  ==============  ========  =========  =========  ========  =====  ============================================
