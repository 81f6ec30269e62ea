R14: the partition's clock reach, second version
=================================================

Run R14 built commit 6593ed6 in a fresh clone (``make signoff SIGNOFF_FLAGS= SIGNOFF_FLAGS_ttd_channel=--record SIGNOFF_FLAGS_iguazu_ttd=--release``, started 16:10 UTC).
Its build folder began as a copy of run R13's partition, but the clone's files were newer than those results, so every partition stage ran again from synthesis; the top had no results.
Before its sign-off run read it, the clone was fast-forwarded to commit 8607b16, which only drops the partition's rows of run R12 from ``signoff/pending``.
Threads as in run R13.

It was stopped at 17:00 UTC, when the partition's whole run had judged all but its slowest checks and the top's flow had just begun, because the partition's one remaining miss had a cause in the ECO script, which run R15 then built.

.. code-block:: text

   clock tree:     clock reach: 6 repeaters, 13 moves; SRAM branch with no delay cell, lead 0.820 ns at placement
   global route:   0 overflow; setup 0.00 ns estimated after repair (run R13: -0.12 ns)
   ECO round 1:    before, on sign-off's extraction: setup +0.37 ns, hold +0.04 ns, 9 SRAM inputs over their
                   slew limit; 38 cells changed, 8 drivers upsized; one round of diodes cleared 4 antenna nets
   ECO round 2:    before: setup +0.27 ns, hold +0.04 ns; 2 cells changed; no antenna net
   ECO round 3:    no antenna net

   partition's whole run, as far as it went (record run):
   PASS  antenna, clocks (port-register skew and clock slew at every corner), slack (42 of 42: setup +0.272 ns
         at slow, hold +0.037 ns at fast), crossings,
         equiv, grid, macros, parasitics, corners, placement, bench, coverage, structure, size, design, lock,
         exceptions, constrained, sdc
   FAIL  electrical: u_read_address/read_address[32] drives 340.7 fF at slow (305 fF at typical), at most 300
   not reached: gatesim, routing, rtl, power, mutants, ir, lvs, drc, goals, faults, record

The second version of the clock-reach script cleared the port-register skew that the first had caused (run R13: 0.654 ns), and the ECO's diodes cleared every antenna net in one round.

The capacitance miss is a register output.
Each of the three ECO rounds listed it over its limit on sign-off's extraction and changed nothing, for two reasons found in the ECO script: its upsizing looked the reported pin up in the database by the name that OpenSTA prints, which for a cell in a module (``u_read_address/read_address[32]$_DFF_PN0_``) lacks the escapes that the database keeps, so it found no pin and skipped every such driver; and a register's capacitance limit does not grow with its size in any case.
Commit 0456ef6 finds the pin through OpenSTA and puts a ``sg13g2_buf_16`` beside each driver still over its limit, which takes its loads; tried on run R14's database, the buffer went in on that net.
Run R13's top had the same kind of miss (``u_ring/segment_word0[1]``, 308.6 fF).
