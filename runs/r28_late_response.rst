R28: a test for a late response given to a refused frame
=========================================================

Run R28 adds to the bench the test that the fault ``tests/faults/late_response_taken.patch`` had no test for, and lists that fault in the top's sign-off configuration.
The RTL, the constraints and the flow are unchanged from commit 7d0b9ba, so run R26's layouts and run R27's sign-off of them stand; no layout was built and no whole sign-off run was made in run R28.

The fault
---------

In ``rtl/ttd_ring_slave.sv`` the fault turns ``in_waiting <= issue | (in_waiting & ring_in_frame & ~complete)`` into ``in_waiting <= issue | (in_waiting | ring_in_frame & ~complete)``, so that ``in_waiting`` stays set after the first transfer.
At the ports it shows only when a core transfer frame is refused because an earlier transfer is outstanding, and that transfer's response arrives while the refused frame passes the slave: the refused frame is then acknowledged with the earlier response word instead of getting err.

With the fault, Verilator builds of the bench (as sign-off builds it, in a scratch folder) passed all twelve runs at their own seeds, the held-read run in its version at 7d0b9ba; ``ring``, ``crossings``, ``resets``, ``sweep_core``, ``sweep_ring`` and ``workload`` also passed at seeds 1, 7, 13 and 21.
A copy of the slave that printed its frame events showed why: in the ``ring`` run the one response that comes late (a write held back by stopping ``clk``) arrives 13 ring cycles after the last refused frame's handover and 11 before the next frame's B0.

The test
--------

The testbench and the cases of release 1.3 are locked, so the test is in the project's own held-read run (``tests/cases/generate_holds.py``, ``holds.hex``), which both levels' benches run.
It ends with three points: a write of GAIN held back by stopping ``clk`` for 2 us from its B3, so that its frame leaves with err, then a core read of ID that starts 40, 42 or 44 ring cycles after the write's B0.
The read is refused at its B2 and must get err with no data (acknowledged with ID is also taken, should the response come before its B2); a read of RING_STATUS then expects no transfer outstanding and a read of GAIN the written value.

Measured with the printing copy, in the held-read run and in a case of these points alone:

.. code-block:: text

   response arrival after B0 of the held write   47 ring cycles, at every one of seeds 1 to 60
                                                 and at all three points
   arrival after B0 of the read                  +7, +5, +3 at the three points
   single-point cases, seeds 1, 7, 13, 29        offsets 38 to 45 catch the fault (arrival B0 + 9 to
                                                 B0 + 2), 35 to 37 and 46 do not; in the held-read run
                                                 the points at 42 and 44 alone catch it (seeds 1, 12, 29)
   held-read run, seeds 1 to 60                  the design passes at every seed; with the fault it
                                                 fails at every seed, first at the point at 40

The design passes and the fault fails at all three placements, so a drift of the arrival by up to five cycles earlier or six later still leaves one point that catches it.
``generate_holds.py --check`` failed on a case file with one line added and passed on the written one.

Sign-off at the present commit
------------------------------

.. code-block:: text

   signoff run signoff/iguazu_ttd.toml --only lock,design,bench,coverage,mutants,faults -j 8
     SIGNOFF PARTIAL iguazu_ttd: 6 passed
     bench 16 of 16; mutants 30 of 30, control 19 of 20 (survivor: !pick in ttd_queue);
     faults 8 of 8, late_response_taken caught by bench:run/test=holds,seed=12 (frame 71 returned
     an acknowledgement with data 0x1234 where err was expected)
   signoff run signoff/ttd_channel.toml --only lock,design,bench,coverage,mutants -j 4
     SIGNOFF PARTIAL ttd_channel: 5 passed; survivors 12, 19 and 23 as in run R27
   make partition-compare
     PASS: every output of every partition equals bc2622b's in every cycle of 12 runs

A first try put the points in the ``ring`` run; the ``lock`` check failed on it (``tests/cases/generate.py`` and ``ring.hex`` are locked files), and it was taken out. A second try gave them a thirteenth run of their own; the ``design`` check failed on it (``13 runs (at most 12)``), and it was taken out.

Not run
-------

- The whole ``signoff run`` of either level at the present commit: run R26's build is not on this machine, and a build from an empty folder with both sign-offs takes about six hours. The top's ``gatesim`` has not run the new held-read run on the final netlists, and the top's report at the present commit, with the added fault, has not been written.
- The own checks other than ``make partition-compare``.
