R10: the second pass on a new machine, and the wire RC
======================================================

Run R09's build folder did not survive a change of machine, so both levels were built again by ``make signoff`` in a fresh checkout at commit caccf1d, whose stage inputs are run R09's.
Threads as in run R09: four up to the clock tree, eight for routing, finish and the ECO round.

Before the top's sign-off, its ``[decks]`` table was given ``extra_rules = false``: the kit's extra rule decks are left out at the top, as sign-off's release bar leaves them out above 10,000 cells.
In run R09 four of them ran side by side at about 36 GB each and had not ended after three hours.
The partition's run keeps them.

Both levels
-----------

Every stage repeated run R09 exactly: the partition's tree again took 240 hold buffers with an SRAM lead of 0.832 ns, the top's delay chain lost the same 10 buffers, and both levels' sign-off figures equal run R09's as recorded.
This machine is faster; the stages took:

.. code-block:: text

                      partition      top
   placement          2 min 31 s     2 min 30 s
   clock tree         1 min 3 s      1 min 41 s
   global route       2 min 9 s      1 min 34 s
   detailed route     13 min 12 s    14 min 59 s
   ECO round          8 min          none
   build to GDS       03:32 to 04:03 04:03 to 04:26

Partition: ``signoff run signoff/ttd_channel.toml -j 8 --record``, a whole run, 21 minutes:

.. code-block:: text

   SIGNOFF OPEN ttd_channel (not signed off): 26 passed; open: slack, clocks, electrical

   setup/func/slow   -0.554 ns  u_trajectory/delay[31] to u_read_address/read_address[7]/D, 22 endpoints
   hold/func/fast    -0.070 ns  u_read_address/tap_valid[3] to u_window/read_stage_valid[3]/SCD, 4 endpoints
   port_skew/slow     0.668 ns  37 of 1,666 port registers over 0.5 ns
   slew/slow          38 pins over 2.507 ns; capacitance/slow 1 pin, 308.2 fF
   ir                 VDD 0.072%, VSS 0.061%; drc, lvs, antenna, routing pass

Top: ``signoff run signoff/iguazu_ttd.toml -j 8 --record``, a whole run, 94 minutes:

.. code-block:: text

   SIGNOFF FAIL iguazu_ttd (not signed off): 25 passed; failed: drc, faults; open: lvs, slack, electrical, levels

   ERROR drc      klayout exited with -9: its front and back runs were still reading the flattened layout after
                  53 minutes, at 39 and 49 GB, with memory and swap in use within 13 GB of the machine's total;
                  they were stopped by hand before the kernel would kill them
   ERROR faults   the project could not be copied: no space left on device (the swap files held the disk)
   OPEN  lvs      inside/ttd_channel: nothing shows that this macro is clean (next section)
   slack, electrical, clocks, ir: as run R09

The drc flattened the partitions because, as the next section shows, no run had judged the partition's GDS as it then was; in run R11, with the partition trusted, it finished in under a minute.

The top's lvs and the partition's GDS
-------------------------------------

The top's lvs again stopped inside the partition: ``nothing shows that this macro is clean``.
Sign-off trusts a macro's inside when an earlier run passed drc and lvs on the very same GDS file, and the partition's run had.
Its report holds the digest 2d2b2785 of the GDS it read; the file under the top's ``[[macro]]`` had 7bfd634b by then, written at 04:26:27, two minutes after the partition's run ended.
The flow's GDS rule depends on a phony target, so every call of its ``finish`` streams the GDS again, and the new file differs in its header's time.
The top's sign-off step had called the partition's finish once more through its prerequisites.
The Makefile now runs the flow's finish only for a routed database newer than the GDS (commit 0f458be); run R09's lvs error had the same cause.

Wire RC against sign-off's extraction
-------------------------------------

Both levels lost most of their slack between the flow and sign-off: the partition read +0.00 ns after global routing and -0.55 ns at sign-off, the top -0.06 and -1.39 ns.
We compared the flow's placement estimate with sign-off's extraction net by net on the partition's final database:

.. code-block:: text

   estimated wire cap     nets    extracted / estimated
   under 5 fF            28,227   1.04
   5 to 50 fF             5,756   1.05
   50 to 100 fF             340   1.82
   100 to 200 fF            119   1.45

The nets near 82 fF are two-pin nets across a bank: ``u_read_address/_026_`` runs from its driver in the middle band (355, 488 um) west on Metal5 to the strip, down Metal4 and back east on Metal5 to its register at (357, 23 um), 1,112 um of wire for 475 um of Manhattan distance, and extracts at 306 fF.
The platform's layer table gives Metal5 0.086 fF/um and each via 2 ohm; sign-off's extraction sets each via to 20 ohm and gives Metal5 about 0.22 fF/um.
``scripts/fit_layer_rc.py`` fits per-layer resistance and capacitance and per-cut resistance by least squares over every routed net of a database and sign-off's SPEF (34,832 nets in the partition, 20,098 at the top), and writes the flow's ``LAYER_PARASITICS_FILE``:

.. code-block:: text

   fF/um, typical   platform   partition   top      both
   Metal2           0.169      0.138       0.142    0.133
   Metal3           0.183      0.174       0.195    0.194
   Metal4           0.166      0.177       0.157    0.174
   Metal5           0.086      0.226       0.221    0.220
   wire ohm/um      0.63-2.5   0.43-0.44 on every layer, and 20 ohm a cut

Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the fitted file does the same.

Trials
------

These ran beside the build on run R10's netlists; each figure comes from sign-off's ``--only`` run on the trial's database.

Partition with the partition's fit (first trial, fitted on 11,563 nets, 4 threads), routed clean:

.. code-block:: text

                        R10          fit, no ECO    fit, ECO round
   setup/slow           -0.554 ns    +0.238 ns      +0.095 ns
   hold/fast            -0.070 ns    +0.009 ns      -0.036 ns (ch_in_data into input_word, 20 endpoints)
   port skew/slow        0.668 ns     0.362 ns       0.556 ns (16 registers over)
   clock slew/typical    pass         270.5 ps (5 pins at u_window/bank_data)   pass
   slew/slow             38 pins      20 SRAM pins (0.689 ns against 0.595)    21
   capacitance/slow      1 pin        2 pins (313.8 fF)                        3
   port buffers          pass         5 scan ports bare                        pass

The ECO round's clock buffers beside the south band's input registers cost port skew and hold, so the partition now takes no ECO round and buffers its scan ports before global routing, as the top does.

Top with the fit over both levels, on run R10's partition views (4 threads, detailed route 31 min 52 s, 0 violations):

.. code-block:: text

                        R10          fit
   setup/slow           -1.387 ns    -0.271 ns (u_beam sum into partial_low, 5 endpoints)
   hold/slow            -0.026 ns    +0.039 ns
   slew/slow            102 pins     10 pins (worst 2.803 ns, in the beam unit)
   capacitance/slow     173 pins     49 pins (worst 357.5 fF, through-bus stage 1)
   capacitance/typical  110 pins     11 pins
   clocks               pass         pass

Global routing of the partition, from its clock-tree database:

.. code-block:: text

   fit over both levels, 20% slew and capacitance margins     overflow 188 (176 without the port buffers)
   the same, 100 congestion iterations                        still congested
   fit over both levels, no margins                           overflow 71
   the partition's own fit, no margins                        0
   first trial's placement, 8 threads                         0

Most of the overflow lies in cells of zero horizontal capacity in the side strips, each crossed by one net, so it follows the placement: each level now reads its own fit and the repair keeps no margin.
Run R11 builds both levels with these settings.

Not run
-------

The own checks of ``make signoff`` did not run on run R10: the loop that runs them after the top's sign-off was stopped once the run's checkout had been brought to the new flow, whose changed stage inputs would have rebuilt its layouts.
