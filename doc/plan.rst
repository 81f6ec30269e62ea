Iguazu-TTD specification
========================

Iguazu-TTD delays four subarray channels by programmed, slowly moving amounts and sums them into one beam.
Every core clock each channel takes one word of two complex samples, writes it into a ring of 2,048 samples and reads back the window that its current delay needs.
Two cubic Lagrange interpolators per component (one per polyphase) apply the fractional part of the delay, and the top adds the four channels, scales the sum by the beam gain and rounds it to 16 bits.
The block runs on one core clock of 115 MHz and gives two beam samples per clock (230 MS/s) without stalls.

The block is built in IHP SG13G2 with the two-port SRAMs of the kit's current release.
It is split into four identical hardened partitions (``ttd_channel``, instances ``u_channel0`` to ``u_channel3``) under the top ``iguazu_ttd``.
The top holds the segment queue, the time base, the beam unit, the control-ring slave with the register file, the reset synchronizers and the two stages of the front-end's through bus.
Ports, registers and every outcome seen at them are in ``doc/interface.rst``.
This document fixes the data path, the arithmetic, the timing of every stage, the clocks and resets, and the floorplan, power and clock plans.
It describes release 1.2 as run R18 built it (``runs/r18_release_1_2.rst``), on the outline of run R17 (``runs/r17_area_recovery.rst``): the partitions' Metal5 corridor, the 10.08 um gaps, the routing strip and the 56-row band (Floorplan), the partition's reset drive (Reset distribution), the register file's decode at capture and the top's antenna diodes at long nets (Power and layers). The changes after release 1.2, which take the block to the kit's standard-cell Liberty revision 0.1.4 and make release 1.3 (commit bc2622b, run R20, ``runs/r20_release_1_3.rst``), are described with their runs from run R19 on (``runs/r19_liberty_0_1_4.rst``): Standard-cell library, the register file's STOP and ARM registers (RTL freeze), the partition clock margin, the top's hold margin and the queue SRAM branch (Clock plan), the window's gates in the partition's north band (Floorplan) and the last electrical repair on the global routes (Power and layers). The power changes after release 1.3, built for release 1.4 in run R24 (commit d931c5d, ``runs/r24_release_1_4.rst``, after runs R21 to R23; both levels signed off, the flat timing of the partitions' reset recovery failing, so release 1.4 is not made), are in Ring read, Clock gating, Power and RTL freeze, with the clock fan-out and late-branch steps after the tree (Clock gating, ``runs/r22_power_build.rst``, ``runs/r23_power_rebuild.rst``) and the top's second ECO round (Power and layers). Run R25 (commit 8b3c614, ``runs/r25_release_1_4.rst``) built the partition's 3.5 ns reset budget, the last repair on the global routes without one-drive buffers and delay cells, the ECO's capacitance margin and ECO rounds that end with a round without change (Reset distribution, Power and layers); the ECO's reset sizing and the partition's clock port buffer follow from its flat timing (Reset distribution, Clock plan). Run R26 (commit 143a5eb, ``runs/r26_ring_reset.rst``) built both levels again with the ring slave's framing through a ring reset (RTL freeze). Release 1.1 (commit 1639acb, run R16) has the outline of runs R12 to R16; release 1.0 (commit 0456ef6, run R15) differs from it in the top's reset drive and partition clock margin.

Conventions
-----------

- A sample is 32 bits: I in bits 15:0 and Q in bits 31:16, each a 16-bit two's complement number.
  A word is two samples: sample 2n in bits 31:0 and sample 2n+1 in bits 63:32.
- Cycle n is the clock period in which the inputs of cycle n are presented at the ports.
  E(n) is the rising edge that ends cycle n.
  A register loaded at E(n) holds its new value during cycle n+1.
- Word m of a channel is the input word presented in cycle m, counted from 0 after each core reset.
  Word 0 is the word presented in the first cycle in which ``chK_in_ready`` is high.
  The ring positions of word m are 2m and 2m+1.
- Beam word m is the output word whose zero-delay samples come from input word m.
- ``FRAC_BITS`` (F below) is the fractional-delay resolution, set in ``rtl/ttd_pkg.sv``.
  The range 8 to 12 is allowed and throughput does not depend on it.
- ``>>>`` is an arithmetic shift right (floor division by a power of two), ``clamp(x, lo, hi)`` limits x to the closed interval.

Data path of one channel
------------------------

Input and ring write
~~~~~~~~~~~~~~~~~~~~

``ch_in_ready`` is high whenever the partition is out of reset.
The input register captures every word at E(m), whether or not ``ch_in_valid`` is high.
A word presented with ``ch_in_valid`` low is written as zeros and raises the channel's underflow event.
So the write position advances by two samples every clock, and the four channels stay aligned to the clock.

The ring holds 2,048 samples in four banks of one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` each.
Sample position q lives in bank q mod 4 at address (q div 4) mod 512.
Port A writes and port B reads.
Word m is written at E(m+1) into banks 0 and 1 (m even) or banks 2 and 3 (m odd), at address (m div 2) mod 512.

The macros power up with arbitrary contents and a reset does not clear them.
A saturating count of words written since reset therefore marks the valid part of the ring, and every window tap at a position below 0 (written before the reset, or never) reads as zero.

Delay and window
~~~~~~~~~~~~~~~~

Each beam word m has one delay D(m) = Dint(m) + frac(m) for both polyphases, with Dint an integer 0 to 1,955 and frac an F-bit fraction f(m)/2^F.
Polyphase j (0 or 1) of word m interpolates at the point (2m + j − D(m)).
With a = 2m + j − Dint(m), it uses the four taps

==========  ================  ==================
tap         position          Lagrange node
==========  ================  ==================
ym1         a + 1             −1
y0          a                 0
y1          a − 1             1
y2          a − 2             2
==========  ================  ==================

and evaluates the cubic through them at v = frac(m), measured from a towards a − 1.
At frac = 0 the output is the sample at a exactly, so a delay of D = 0 returns every input sample unchanged.
As D rises through an integer the output moves continuously, because the point a − frac does.

Together the two polyphases need the five positions p − 1 to p + 3 with p = 2m − 1 − Dint(m).
The four positions p to p + 3 lie one in each bank, at address ((p div 4) + 1) mod 512 for banks below p mod 4 and (p div 4) mod 512 for the others.
p is computed afresh every clock from registered values (never accumulated), so a jump in D cannot leave it wrong.
Position p − 1 is taken from the previous clock's read, which holds it whenever Dint(m) − Dint(m−1) lies between −2 and +1.
Otherwise (a jump in the delay, for example at an arm or at a segment whose D0 does not continue the last) tap y2 of polyphase 0 reads as zero for that word and the channel's jump event is raised.
The event is raised whether or not the channel is enabled, so an arm to a distant D0 sets the jump flag.

The read for word m is made at E(m+4).
The write at that edge is word m+3 (positions 2m+6 and 2m+7) and the newest position read is 2m+2 − Dint, written at E(m+2).
A read and a write of the same position at one edge would need Dint between 2,040 and 2,044, and a read of an overwritten position Dint of 2,042 or more; both lie beyond DMAX = 1,955.
An assertion in the ring bank wrapper fails a simulation in which a bank is read and written at the same address at one edge, and the testbench runs at zero delay and at DMAX.

Read data are captured at E(m+5) by flops beside the DOUT pins, with no logic between.

Ring read
~~~~~~~~~

A bank is read only when its position is new.
A clock with ``B_MEN`` low is no operation for the macro and its DOUT pins keep the word of the last read (the macro's datasheet, Operation Tables and Timing Diagrams; the kit's model holds its output register likewise), so a bank whose position has not moved serves its word from the read before.
In steady streaming p advances by two samples a clock, so two banks are read and two hold; an advance of one or three reads one or three banks, and one of four reads all.

The decision is taken from the change of Dint, not from the addresses, to keep it off the address path.
With the write position two samples on, p advances by a = 2 − (Dint(m) − Dint(m−1)), and bank b is read for word m when (b − p(m−1)) mod 4 < a.
Every bank is read where its DOUT pins hold nothing valid:

- in the first clock after the channel's enable rises, which covers the first read after a core reset, an enable and the restart after a disable;
- at a jump (a outside 1 to 4);
- in the two clocks after a core reset in which the write position has not yet moved, which matters only to a partition whose ``cfg_enable`` is high in the first clock after the reset (the top's enables are then low).

The read enables are registered beside the macros with the addresses and drive ``B_MEN``; ``B_REN`` is tied high, so that a power tool that takes the two pins as independent counts the reads at their true rate.
The address recurrence and its timing to the macros' pins are as before.
A scan test leaves every register in a state of its own, so functional operation after scan shift starts with a core reset, which clears the enable and with it every held word.

A held word is never overwritten before it is used.
A word held for word m was read for an earlier word at the same position q, with p(m) ≤ q ≤ p(m) + 3, and stands in for a read at E(m+4).
Position q is next written (as q + 2048) at E(⌊q/2⌋ + 1025), and with q ≥ 2m − 1 − Dint(m) that edge is no earlier than E(m + 1025 − ⌈(Dint(m) + 1)/2⌉).
It lies after E(m+4) for every Dint up to 2,039, so at DMAX = 1,955 a held word has 84 samples (42 clocks) to spare.
That is the bound for a fresh read as well, which meets the write of its own address from Dint 2,040 on, so holding costs no delay range.
Since a is at least one in every clock without a jump (the delay rate is at most one sample a clock), no bank holds for more than three clocks in a row.
An assertion in the channel checks, in every clock in which an enabled bank is not read and its tap is valid, that the bank's last read was at the address that it now holds and that no write has reached that address since; the held-read run (``holds``) crosses integers with advances of one and three into every bank and at the ring wrap, jumps, disables and enables two channels and resets each domain in mid-stream.

Farrow interpolator
~~~~~~~~~~~~~~~~~~~

Four real units per channel (I and Q of each polyphase) evaluate the cubic in Horner form on integers.
With the taps as signed 16-bit values and f the F-bit fraction:

.. code-block:: text

   C3 = y2 - ym1 + 3*(y0 - y1)
   C2 = 3*(ym1 + y1) - 6*y0
   C1 = 6*y1 - 3*y0 - 2*ym1 - y2
   C0 = 6*y0
   h2 = (C2 << 3) + ((C3 * f) >>> (F - 3))
   h1 = (C1 << 3) + ((h2 * f) >>> F)
   h0 = (C0 << 3) + ((h1 * f) >>> F)
   y  = (h0 * 43691 + 2**19) >>> 20

The coefficients are six times those of the Lagrange cubic, h0 is 48 times the interpolated value, and 43691 / 2^20 is 1/24 to within 8 ppm.
The output y is therefore the interpolated sample in units of half an input LSB, an 18-bit two's complement number.
It cannot overflow, since the cubic's weights sum in magnitude to at most 1.25 for v in [0, 1).
Intermediate widths are C3 19 bits, C2 and C1 20, C0 19, h2 24, h1 25 and h0 26 bits, all signed.
The unit is pipelined to one multiply-add per stage (coefficients, h2, h1, h0, scaling).

Trajectory
~~~~~~~~~~

The delay follows cubic segments, each given by its initial delay and forward differences and advanced once a clock by a chain of integrators (the thesis on a numerical integrator by the Euler method and the Taylor series, section 3.5).
A segment is 128 bits:

=========  ======  ===========================================================
bits       field   meaning
=========  ======  ===========================================================
31:0       D0      initial delay, unsigned, LSB 2^-21 sample (11 integer bits)
63:32      d1      first difference, signed, LSB 2^-29 sample per clock (range ±4)
85:64      d2      second difference, signed, LSB 2^-45 sample per clock² (range ±6.0e-8)
107:86     d3      third difference, signed, LSB 2^-61 sample per clock³ (range ±9.1e-13)
127:108    LEN     number of steps (words) the segment runs; 0 is taken as 1
=========  ======  ===========================================================

The integrators are D (40 bits, unsigned, LSB 2^-29), d1 (48 bits, signed, LSB 2^-45), d2 (44 bits, signed, LSB 2^-61) and d3 (22 bits, LSB 2^-61).
A segment load sets

.. code-block:: text

   D  = clamp(D0 << 8, 0, DMAX)
   d1 = clamp(d1 << 16, -R, R)
   d2 = d2 << 16
   d3 = d3

with DMAX = 1955 << 29 and R = 2^45 − 1, so that a step d1 >>> 16 lies between −1 and 1 − 2^-29 samples (the shift rounds down, so −R gives exactly −1).
Each step then gives the next word's values

.. code-block:: text

   D'  = clamp(D + (d1 >>> 16), 0, DMAX)
   d1' = clamp(d1 + (d2 >>> 16), -R, R)
   d2' = d2 + d3

Step i of a segment applies to the i-th word after the segment's first, and the segment's first word uses the loaded values.
Dint is D bits 39:29 and f is D bits 28:(29 − F).
Whenever a clamp limits D the clamp-delay event is raised, and whenever it limits d1 the clamp-rate event.
d2 cannot overflow within a segment of up to 2^20 steps.

Because a step moves D by at most one sample, Dint changes by at most one from word to word inside a segment, and no read ever stalls.
Rounding error never carries from one segment to the next, because every boundary reloads all four integrators.
The trajectory is computed ahead of the read, so its own pipeline adds no latency.

Channel states
~~~~~~~~~~~~~~

Each partition runs a small state machine, reported on ``sts_state``.

==========  =====  ==========================================================================
state       code   behaviour
==========  =====  ==========================================================================
IDLE        0      D holds, d1 = d2 = d3 = 0. State after reset, with D = 0.
ARMED       1      the first segment is loaded; D (its clamped D0) and d1 to d3 hold until the start.
PLAYING     2      segments run one after another.
UNDERRUN    3      a boundary came with no next segment; D holds, pushes are discarded.
==========  =====  ==========================================================================

- ARM in IDLE loads the segment held in the partition's next-segment register and enters ARMED.
  With that register empty the arm is ignored.
  ARM in any other state is ignored.
  The load is a jump of the delay unless D0 continues D, so arming is normally done with the channel disabled or before the first enable.
- The start pulse (from the time base) takes ARMED to PLAYING.
  The segment's first word is word k + 16, where ``epoch`` was presented in cycle k.
- At the end of a segment the next segment, when the partition holds one, is loaded for the following word.
  Otherwise D keeps the value of the step after the last one, d1, d2 and d3 become zero, the underrun event is raised and the state becomes UNDERRUN.
- STOP takes any state to IDLE: D keeps its last value, d1, d2 and d3 become zero, the next-segment register is emptied and the top flushes the channel's queue.
- An ARM or a STOP changes the delay from word n + 4, where cycle n holds the ``ring_clk`` edge that takes B6 of the CMD write, or from word n + 5 when that edge falls within the setup time of the request synchronizer's first flop.
  Software arms and stops a channel in mid-traffic only while its applied enable is 0, or before its first enable.
- An event of word m is set in FLAGS by cycle m + 6 at the latest and never before cycle m + 1.
  For an underrun, m is the first word without a segment.
  An underflow is there from cycle m + 3 and a jump from cycle m + 6.
- In UNDERRUN a segment arriving at the partition is discarded.
  The top discards pushes to that channel until a STOP.
  After the STOP, software pushes new segments, arms the channel and starts it with the next epoch.

Beam unit
~~~~~~~~~

Each channel's output is masked by its applied enable ``en`` (see the time base).
Channel c counts in beam word m if and only if its applied enable was 1 in each of the cycles m+1 to m+9.
This covers every gated stage of the channel's pipeline, so a disabled channel's frozen output never reaches the beam and a re-enabled channel is counted only once its pipeline holds current samples.

For each of the four components (I and Q of both samples) the beam unit forms

.. code-block:: text

   S = sum over counted channels of y          (20 bits, signed)
   P = S * G                                   (G the applied gain, unsigned, LSB 2^-14)
   beam = saturate16(round_half_even(P / 2^15))

G = 0x4000 (1.0) gives the plain sum of the channels in input LSBs.
Round half to even takes q = P >>> 15 and the remainder r = P − (q << 15), and adds one to q when r > 2^14, or when r = 2^14 and q is odd.
The result is then limited to −32,768 and 32,767.
Beam word m uses the gain applied in cycle m+14.
``beam_out_valid`` is high for beam word m when at least one channel counts in it, and the data are zero when none does.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Latency is counted in clocks from the edge at which a channel input word is sampled to the edge at which the beam output word with the same zero-delay samples is sampled, beyond the programmed delay.
Beam word m is presented on ``beam_out_data`` in cycle m+18.

=====  ==============  ===================================================================
edge   stage           content
=====  ==============  ===================================================================
E(m)   input           partition input register
m+1    write           ring write of word m
m+2    look-ahead      word m+1 (samples up to 2m+3) is written
m+3    read offset     read addresses registered beside the macros
m+4    read            bank read of p to p+3
m+5    window          DOUT flops
m+6    Farrow 1        tap order, p−1 selection and zero masks, coefficients
m+7    Farrow 2        h2
m+8    Farrow 3        h1
m+9    Farrow 4        h0
m+10   Farrow 5        scaling by 1/24
m+11   partition out   ``smp_out_data`` register
m+12   sum 1           band register of ``smp_out_data``
m+13   sum 2           masked four-channel sum
m+14   gain 1          partial products
m+15   gain 2          product
m+16   round           round half to even
m+17   out             saturation and ``beam_out_data`` register
=====  ==============  ===================================================================

The total is 18 clocks, the figure that the modem was planned on, within the limit of 20.
The look-ahead clock exists because the pair (2m, 2m+1) needs positions up to 2m+2, which arrive with word m+1.
The reference model fixes the exact figure and the testbench measures it at integer crossings and at the ring wrap.

Top level
---------

Segment queue
~~~~~~~~~~~~~

The queue holds 32 segments per channel in two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` side by side, so each row is 64 bits.
Row address {channel, slot, half} has 8 bits, and a segment is two rows (half 0 holds bits 63:0).
Port A writes pushes and port B reads segments for the partitions.
A push writes both rows in consecutive clocks, and the segment counts in the channel's occupancy only once both are written, so a read never meets a half-written segment.
A push completes, and counts in the occupancy, within eight ``clk`` cycles after the ``ring_clk`` edge that takes its B6.
A read and a write of one row in one cycle cannot occur: a channel's write slot is never a slot that holds an unread segment.

A push to a channel whose queue holds 32 segments, or whose partition is in UNDERRUN, is discarded and leaves the queue unchanged.
It completes its handshake with the drop bit and raises the channel's sticky drop flag, so the control ring is never locked out.

Each partition holds one segment in its next-segment register.
The top sends a segment over ``seg_data`` with a one-clock ``seg_valid`` pulse when the partition has room, and the partition returns a one-clock ``seg_ready`` pulse each time the register is emptied (at an arm, a boundary, a STOP, or a discard in UNDERRUN).
The four channels share the read port in turn; the order is not specified, only the bound below.
A segment is handed over within 16 clocks of its push completing or of the partition's register emptying, whichever is later.
The partition takes the segment for word w from its next-segment register at E(w + 2).
A segment therefore plays without underrun when its push completes at least 64 clocks before the first word that uses it and its predecessor has at least 16 steps.

Time base and applied registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The enables and the beam gain are double-buffered.
Software writes ``ENABLE`` and ``GAIN``, and each ``epoch`` pulse copies them into the applied registers: with ``epoch`` presented in cycle k, the applied values change from cycle k+2 on.
The same ``epoch`` sends the start pulse to every partition, so each ARMED channel plays its first segment from word k+16.
An ``epoch`` during playback applies the buffered registers and starts the channels that are ARMED at that moment; playing channels are not touched.
``epoch`` is ignored while the core is in reset.

Through bus
~~~~~~~~~~~

``thru_in`` passes two register stages to ``thru_out`` and nothing else, so its latency is exactly two clocks.
These registers have no reset, so the front-end's bus keeps flowing while our core is in reset.

Control ring and register file
------------------------------

The control ring carries 8-bit bytes with a frame bit on its own clock ``ring_clk`` (20 MHz), asynchronous to ``clk``.
The slave forwards every byte eight ``ring_clk`` cycles after it arrives and answers the frames addressed to it, as ``doc/interface.rst`` specifies.
Registers that configure the core live in the core domain; the three segment staging registers and the ring status register live in the ring domain.
Reaching a core register or pushing a segment is a transfer between the domains.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Exactly two handshakes cross, one each way, and both carry held data qualified by a toggle.

- Request (ring to core): the ring side holds the command, address and 128 data bits in registers and then inverts its request toggle.
  The core side passes the toggle through three flops, and a change between the third flop and a last-seen flop starts the transfer.
  The core copies the held data in the clock after the change.
- Response (core to ring): the core holds the read data and the drop bit and inverts its response toggle, and the ring side detects the change the same way.
- The held-data registers have no reset.
  A toggle is reset only by its own domain's reset.
- Each side synchronizes the other domain's reset state with two flops (``ring_rst`` into ``clk``, the core's reset into ``ring_clk``).
  While the other domain is in reset the receiving side masks the change detector and keeps its last-seen flop equal to the third flop, synchronously, so a toggle that returns to zero in a reset is never taken for a transfer.
  The toggle has one flop more than the reset synchronizer, so the mask is in place no later than the toggle's change.
- No flop of a running domain is cleared asynchronously by the other domain's reset.
  A reset of one domain alone therefore can neither replay nor invent a transfer, and it creates no pulse or metastable value in the other domain.

The ring side refuses a new transfer (error bit) while the core is in reset, as it sees it, or while its previous transfer is outstanding.
A transfer outstanding when the ring side sees the core enter reset ends with the error bit.
A transfer that was outstanding when the ring domain was reset may or may not have taken effect in the core, and its response is never delivered.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain.
The core synchronizer drives every top core flop and, straight, every partition flop, so ``chK_in_ready`` falls in the clock in which ``rst_n`` is asserted.
In ``shift`` mode ``test_mode`` bypasses both synchronizers, so the scan chains see the reset pins directly.

Both clocks must run throughout a reset.
Each reset must last at least four ``ring_clk`` cycles (200 ns) and at least four ``clk`` cycles.
Four ring cycles let the ring side see a core reset through its two-flop synchronizer with a metastable first flop, and abort an outstanding transfer before the core comes back.
They also cover the ring domain's own synchronizer and the core's view of a ring reset, which needs three ``clk`` cycles.

Clock gating
~~~~~~~~~~~~

A disabled channel's read, window, Farrow and output stages stop: their registers sit behind one ``sg13g2_slgcp_1`` clock gate (test enable on ``scan_en``) and the bank read enables fall.
The write position, the ring writes and the trajectory stay on the free clock, so a channel that is enabled again reads current samples at its current delay.
``smp_out_valid`` is computed on the free clock, so it falls at once when the channel is disabled.

The enable register, the read addresses and the read enables are on the free clock and load at the same edge, the first two from ``cfg_enable`` and the read enables from ``cfg_enable`` and the read decision.
The gate passes E(n) when the enable register held 1 in cycle n−1, and the banks are read at E(n) only then.
Word m therefore depends on the enable register in the nine cycles m+2 (the read that gives its p − 1) to m+10 (its output register).
``smp_out_valid`` rises nine clocks after the enable register, one clock after the last word that used a read from before a disable, and the beam unit's mask (Beam unit) covers the same nine cycles.

The partition's next-segment register (128 flops) loads only with ``seg_valid``, so it stands behind a clock gate of its own through the same wrapper, with ``seg_valid`` as its enable.
Its registers took 0.59 mW of clock-pin power on the free clock (run R21) and 0.005 mW behind the gate (run R22).

The top's registers that load rarely stay on the free clock.
Run R22 gated the band's segment registers (4 x 128 flops, 2.2 mW of clock-pin power in run R21), the register file's command (135 flops, 0.6 mW) and the beam unit's gain copies (4 x 16 flops, 0.3 mW).
The tree builder built each gated group as a shallow tree of its own and balanced it against the register tree, 8 to 9 levels deep, with a chain of 10 to 20 delay buffers before the gate (68 delay buffers at the top, against 9 in run R20), and the extra clock wiring overflowed global routing 134 times over the band's west half, and 3 times without the command's gate (``runs/r22_power_build.rst``).
Driving each gate from a leaf of the register tree would avoid the chains; the flow does not do that, so the gates were taken back.

Scan
~~~~

Full scan, one clock domain a chain, chains of at most 900 flops: four in each partition, four core chains and one ring chain in the top.
The partitions' chains reach top ports (``scan_in[4K+i]``, ``scan_out[4K+i]`` for chain i of partition K) and the top's own are bits 16 to 20.
No chain ends on a synchronizer's first stage.

Memories
--------

The plan placed each ring in two two-port 1024x32 macros.
The current release withdraws that shape, and the set-up script removes ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` from the macro list at build time, so nothing can link it.
Each ring moves to four 512x32 macros and keeps its full depth of 2,048 samples (8.9 us at 230 MS/s, against 8.5 us of programmed delay).
Each macro sits behind a wrapper that ties the BIST inputs off, the bit masks to ones and ``A_DLY`` and ``B_DLY`` to 1.

The 512x32 macro reads in 6.56 ns at the slow corner (3.90 ns typical).
With 5% derate and 0.26 ns of uncertainty, 1.3 ns of the 8.695 ns period is left for wire and the capture flop, so only a wire may follow DOUT.
Its inputs need up to 1.03 ns of hold at the slow corner on DIN (0.85 ns on the address) and 0.40 ns at the fast one, against a flop clock-to-output of 0.26 ns.

Standard-cell library
---------------------

Every tool reads the kit's own standard-cell Liberty, revision 0.1.4 (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), at the corners that sign-off names: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``.
The SRAM views are the kit's as well (``libs.ref/sg13g2_sram/lib``), with the fast view characterized at -55 C.

====================================================  ====================  ===================================================
stage                                                 corners               set by
====================================================  ====================  ===================================================
synthesis and ABC                                     slow                  ``LIB_FILES`` (``flow/common/setup.mk``)
floorplan to global route: repair, clock tree         slow and fast         ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``CORNERS``
detailed route, finish and the ECO rounds             slow and fast         the same, in the flow's session
partition's abstract (``make abstract-ttd_channel``)  one session a corner  ``CORNERS`` of each session
hand-off Liberty and SDC                              one session a corner  the same
flat timing and clock reports                         slow and fast         ``TIMING_CELL_LIBRARIES`` (``mk/timing.mk``)
sign-off                                              all three             the locked limits' corners
====================================================  ====================  ===================================================

Releases 1.0 to 1.2 were built and signed off with the flow platform's copy, revision 0.1.3.
Revision 0.1.4 gives each input pin a capacitance range in place of one value, typically 5 to 14% either side of it, which the timer takes at its upper end for setup and its lower end for hold, changes a few delay tables by 0.1% or less, and renames most footprints (``BU`` to ``buf``, ``IN`` to ``inv``); limits and the cell set are unchanged (``scripts/liberty_compare.py``).
On run R18's layouts it moved sign-off setup from +0.065 to -0.163 ns in the partition and from +0.105 to -0.181 ns at the top (run R19's record).

Clock plan
----------

``clk`` enters at the north edge in the centre.
The top's tree runs east and west along the band and feeds the band registers and one ``clk`` pin on each partition's north edge.
Inside a partition the tree runs down the macro side strips to the three logic bands.

Every SRAM, the queue macros included, is clocked about 0.8 ns ahead of the register leaves at the slow corner by an early branch of its tree.
The macros' input setup is negative or below 0.5 ns, so they can afford it, and the read path gains the same 0.8 ns.
Delay cells on the SRAM inputs cover the rest of the DIN hold.
The project's skew script measures the offset at each corner.
On the first final layouts it read 0.53 ns in the partition and 0.98 ns at the top's queue macros at the slow corner (runs R07 and R08): the branch's delay cells are chosen on placement parasitics, and the partition's lead fell short of the plan.
The partition's branch then aimed 0.3 ns further ahead; with a clock buffer every 200 um its registers moved earlier too, and the lead read 0.82 ns in the partition and 0.99 ns at the queue macros (run R09). Once the root buffer drove the long wire (below), 0.1 ns further ahead was enough (``MACRO_CLOCK_LEAD_MARGIN`` in the partition's ``config.mk``, from run R13 on).
At the top the estimate errs the other way, by a varying amount: runs R17 and R18 built the same branch of four delay cells for a lead of 0.832 ns at placement, and their extracted layouts read 0.886 and 1.050 ns (run R18's record had counted three cells; its clock-tree log and final database hold four). The top's branch therefore aims 0.1 ns later (``MACRO_CLOCK_LEAD_MARGIN`` -0.1), which centres that spread on 0.8 ns; in run R19 it held three delay cells and the queue macros were clocked 0.911 ns ahead.

The branch's delay cells stand ahead of its root buffer, beside the clock port, so that the root's ``sg13g2_buf_16`` drives the wire to the SRAMs.
In run R12 they stood after it, and the queue macros, moved to the band's west end 1 mm from the port, were clocked 0.10 ns after the top's registers: the last delay cell drove that wire, and the extracted branch came out 0.9 ns later than its placement estimate.

Inside a partition the cells stand only in the three bands, so the tree builder's buffers in one band drive registers and leaf buffers in another across a pair of banks, 440 um away.
In run R12 that gave 357 ps of clock slew at three middle-band registers, and the south band's port registers came 0.57 ns after the register mean at the slow corner, over the 0.5 ns port-register limit.
After the tree, the partition puts a ``sg13g2_buf_16`` beside each group of registers that lies more than 150 um above or below its driver, and moves tree buffers with a register more than 0.2 ns after the mean one level up the tree at a time (``flow/common/clock_reach.tcl``).
A move must keep the net that it joins within the fanout limit of 8 and add no bank crossing to the buffer's input wire; it is made and timed, and undone unless the branch's latest register comes in and its earliest, the direct loads of non-leaf buffers and the registers behind clock gates included, stays within 0.3 ns ahead of the mean (``CLOCK_EARLY_NS``).
Up to release 1.3 the step judged a branch by its registers' mean and allowed 150 um more input wire: run R20 moved a buffer whose one direct register then sat 0.464 ns ahead of the mean, and on run R22's placement the length rule refused by 1 and 2 um the moves that the south band's input registers needed. Run R23's partition, and run R24's, which equals it byte for byte, read 0.312 ns of port-register skew at sign-off.
Before these steps every clock net with more than 8 loads gets one buffer of its driver's kind for each group of at most 8 (``flow/common/clock_fanout.tcl``), since the tree builder's H-tree leaves out the buffers of levels whose branches are short and drove 16 leaf buffers from one buffer over the 128 next-segment registers (run R22).
Run R13 built a first version, which moved only buffers whose registers were all late: it cleared the clock slew (the partition's ``clocks`` slew items passed) but moved the south band's leaf buffers off their repeater in the middle band onto a buffer in the north band, which then drove 1 mm of wire across two bank pairs, and the port registers came 0.65 ns after the mean.
On run R12's tree the present version takes the port registers' largest offset from the mean, by global routing's estimate, from 0.59 to 0.38 ns (sign-off had read 0.57 ns on that tree), and the largest clock slew at slow from 0.46 to 0.19 ns.
Built in runs R14 and R15, it passed sign-off's ``clocks`` check: port-register skew 0.392 ns at slow and clock slew 119.8 ps at typical (run R15).

The tree builder balances the top's registers against the partitions' clock pins by a chain of delay buffers ahead of the register tree, sized from the partition view's insertion delay.
In run R08 that put the top's registers 0.9 to 1.0 ns after the partitions' boundary registers, which flat timing showed as hold misses across the boundary.
After the tree, the top now removes buffers from that chain until its registers meet the partitions' clock arrival (the latest clock pin plus the view's latest register), less a margin measured between placement estimates and an extracted layout (``flow/common/partition_clock.tcl``, ``PARTITION_CLOCK_MARGIN`` in the top's ``config.mk``).
Run R08 measured 0.65 ns; in run R09 the chain lost 10 buffers, the boundary registers then sat 0.01 to 0.16 ns ahead of the top's registers at their ports, and flat hold at the slow corner went from -0.589 to -0.036 ns.
The clock-reach repair changed the partition's tree (the view's insertion delay 1.793 ns, 2.108 ns in run R12), and in run R15 the same margin left the boundary registers 0.22 to 0.47 ns after the top's registers at their ports at the slow corner.
Flat timing at the fast corner then read hold slacks of +0.008 ns from the top's registers into the partitions and -0.019 ns from the top's input ports into them, against +0.198 ns from the partitions into the top.
A margin of 0.40 ns, measured on run R15's layout, kept three more of the chain's 0.094 ns buffers and evened the two directions there.
On run R18's layout, with revision 0.1.4, that margin left the boundary registers 0.21 to 0.33 ns after the top's registers at their ports at the slow corner, and flat hold at the fast corner read -0.027 ns from the top's channel input ports into ``u_channel2`` against +0.101 ns from the partitions into the top.
The margin is now 0.25 ns: half the difference, 0.064 ns at the fast corner, is 0.15 ns at the slow one, where the chain's buffers take 0.094 ns against 0.041 ns.
The partition's fast view also reads hold into its input registers 0.066 ns better than flat timing of the same layouts with the same library (run R18, revision 0.1.3: +0.080 against +0.014 ns from ``ch2_in_data[10]``), and the top's flow repairs hold against that view, so the top repairs to a hold margin of 0.12 ns, the partition to 0.05 ns.
In run R19, with revision 0.1.4 at every stage, the chain kept all its buffers, the boundary registers sat -0.087 to +0.055 ns from the top's registers at their ports, and flat hold across the boundary read +0.075 ns at the fast corner (setup +0.731 ns at slow).
The partition's clock port drives one ``sg13g2_buf_16``, placed just inside the port after the tree, which drives the loads that the port would drive (``flow/common/clock_port_buffer.tcl``).
In the flat design the top's wire to each partition's clock pin then lies before the last common pin of every clock path inside the partition, and the common-path credit returns the derates on that wire however the top routes it.
When the port drove two of the tree's buffers, one top buffer fed the pins of ``u_channel0`` and ``u_channel1`` over a 2.8 mm net, and the derates on its 0.5 ns of wire at fast cost 54 ps of the partition's internal hold in flat timing (run R25).
The partitions' clock pins are not reached alike: in run R15 ``u_channel0`` and ``u_channel3`` got the clock about 0.15 ns after ``u_channel1`` and ``u_channel2``, at the ends of the tree's long wires; in run R18 the four were reached within 0.06 ns of each other (0.835 to 0.891 ns at slow), and every partition's boundary registers sat after the top's.

Reset distribution
------------------

The synchronized core reset reaches every register of the top and the ``rst_n`` pin of each partition, where the partition's timing view gives its recovery budget as one number, taken at the sharp edge of the partition's own input driver.
The flow's placement repair builds the reset's fan-out from the smallest buffers that its slew and capacitance limits allow.
In run R15 two ``sg13g2_buf_1`` drove 230 and 248 fF with edges of 1.5 ns, 2.7 ns of the 4.1 ns from the synchronizer to ``u_channel0/rst_n``, and flat timing, which sees that slow edge enter the partition, read a recovery miss of 0.094 ns at ``u_channel0``'s registers that the top's sign-off, on the view, did not show.
After the placement repair the top now sizes every buffer of the reset's fan-out tree whose output edge at the slow corner is slower than 0.3 ns up by one drive strength a round, from the root down, until none is (``flow/common/reset_drive.tcl``).
The tree holds 356 buffers; 222 are sized up in three rounds, and the slowest edge falls from 1.89 to 0.30 ns at placement (run R16).
Inside a partition the reset ran through a chain of one-drive buffers from the flow's repair, 3.4 ns from ``u_channel0/rst_n`` on run R16's worst recovery path.
The partition now sizes its tree from its ``rst_n`` port the same way: 280 buffers, 145 sized up in two rounds, slowest edge 1.05 ns before and 0.30 ns after at placement (run R17).
In run R24 flat timing failed on this reset: -0.396 ns of recovery into ``u_channel1``'s window registers (``runs/r24_release_1_4.rst``).
The partition's budget puts ``rst_n`` 2.5 ns after the clock at its reference register, and the top delivered it about 3.2 ns after to ``u_channel1``; the partition's view requires 0.34 ns less at ``rst_n`` than the partition's own timing does with the SDC's derates, so the top's sign-off did not show the shortfall.
Inside the partition the last electrical repair on the global routes had split the reset's nets with one-drive buffers, after which only hold is repaired, and the path to the worst register took 5.16 ns (run R20: 1.63 ns).
The partition's budget is now 3.5 ns, the arrival that flat timing measured on run R24's top with 0.3 ns to spare (``constraints/ttd_channel.sdc``), and the last repair on the global routes uses no buffer weaker than ``sg13g2_buf_4`` and no delay cell: in trial T5 its one split of the reset net behind the antenna diodes was a ``sg13g2_buf_1`` driving 145 fF at 0.92 ns of slew, and with the weak buffers alone barred it took a delay cell (``runs/r25_release_1_4.rst``).
The reset drive sizes the tree on the placement estimate, and routing can leave a weak buffer of it on a long net (run R25: a ``sg13g2_buf_1`` on 266 fF with a 1.67 ns edge, -0.222 ns of flat recovery into ``u_channel1``).
Each ECO round therefore sizes the tree again on sign-off's extraction, with the same rule (``flow/common/eco.tcl``, RESET TREE).
In run R26 the top's first round sized 28 buffers (slowest edge 0.648 to 0.298 ns) and the second 6; the partition's worst recovery is +1.993 ns on its 3.5 ns budget, and flat timing reads +2.283 ns from the top's core reset into ``u_channel3``.

``ring_clk`` enters on the west edge and has its own small tree, which reaches the ring slave and the register file's ring side beside the queue macros' east end, about 1.5 mm from the pin; its paths have 25 ns budgets in a 50 ns period.

Size
----

The first synthesis (run R01) gave 25,270 logic cells per partition at ``FRAC_BITS`` = 8, 28,936 at 10 and 32,081 at 12, against the planned 18,000.
The four Farrow units take nearly four fifths of a partition.
We set ``FRAC_BITS`` to 8, the allowed value nearest the plan, and correct the planned size to about 25,000 logic cells per partition.
The top's own logic came to 12,994 cells, close to its estimate of 12,000.
The block therefore holds about 38,000 unique logic cells and about 114,000 placed logic cells, before the buffers, scan and clock cells that the flow adds, instead of the 84,000 first estimated.
Resolution 2^-8 of a sample keeps the interpolation error of the model's test within its bound (``model/test_model.py``).

RTL freeze
----------

The RTL is frozen at commit cc62a8d, the last commit that changed ``rtl/``; the first full pass (runs R07 and R08) and the second (run R09) are built from it.
From the freeze on, a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit, and coverage is part of CI.

The first full pass called for no change to the RTL.
The worst path after placement runs from ``u_interpolator/fraction_h2`` to all four Farrow units (-0.90 ns before the tree's repair, run R05); the repair after the clock tree met it (+0.28 ns), and the routed partition's figures are in run R07.
One copy of that register per Farrow unit is the remedy if a later run misses there.

After the freeze the beam unit took its own copy of the applied gain, loaded by the same start pulse as the time base's register, which stays for the register file's read-back.
Run R11's top missed setup by 0.328 ns from ``u_time_base/applied_gain`` at the band's west end into the beam unit's partial products (sign-off ``slack``, ``runs/r11_fitted_rc.rst``).
The beam output is unchanged cycle for cycle and the latency stays 18 clocks (testbench, commit of the change).

The register file now decodes the command address as it captures it (commit 7cf068b).
Run R16's worst setup path at the top ran from ``u_regs/command_address`` through the address compare into the queue's occupancy count (+0.089 ns), and 3.5 ns of it were the compare's gates driving 130 to 190 fF across the band.
The decoded flag and the address load on the same strobe, so every output is unchanged cycle for cycle; the testbench and the mutants pass, and flat timing of run R17's layouts no longer shows the path among its worst, with either standard-cell Liberty revision.

With revision 0.1.4 the top's worst path on run R18's layout (-0.181 ns) ran from ``command_pending`` through the strobe's decode, a fan-out buffer on 350 fF and the ``stop`` gates into the queue's flush and arbitration and on to ``occupancy``.
The register file now decodes STOP and ARM as it captures a command, into registers of their own (commit b58cb90, ``runs/r19_liberty_0_1_4.rst``).
It was proven equal to the RTL before it (``scripts/rtl_equiv.sh 0b7a6d5 ttd_core_regs``: Yosys matches the registers by name and proves the match by induction, 482 equivalences), a copy with one planted error failed the same proof (4 unproven), and the top's testbench, coverage, mutants and faults pass.

The partition's Farrow coefficients missed by up to 0.163 ns on run R18's layout with revision 0.1.4.
Writing each coefficient as one sum of shifted taps (commit fdd4a0a, proven equal with 2,216 equivalences) gained 0.28 ns in a synthesis of the interpolator alone, but on the built partition the routed database read +0.14 ns of setup before the ECO round against +0.19 ns with the previous form, and the logic took 10,757 um2 more, so it was reverted; the previous form closes on the layout (run R19's record).

The block's power was measured on release 1.3 (Power, below), and two changes follow from it (commit d2707b0).
The ring banks are read only at new positions (Ring read), which halves the reads of a streaming channel, and the partition's next-segment register stands behind a clock gate of its own (Clock gating); the top's RTL is release 1.3's.
Every output of every partition equals release 1.3's in every cycle of every testbench run (``make partition-compare``), the beam output is unchanged cycle for cycle, and the latency stays 18 clocks.

The ring slave takes a byte as a B0 only after a cycle with ``ring_in_frame`` low, and sees that cycle through a ring reset with a flop that has no reset (commit 690cd07).
Its ring reset leaves the input position at 8, so a frame that is on the line when the reset ends is taken as bytes beyond B7 and forwarded unchanged to its end.
The held-read run's frames through a ring reset fail on the slave before this change, which took the first byte with the frame bit high after the release as a B0.
Frames that start after the reset are served as before, and the ring chain of the top's scan gains the one flop.

Floorplan
---------

The die is 3,276.0 x 1,995.84 um (1.64:1, 6.54 mm2).
The partitions are sized from the measured logic at 52% of their free area.
Above them the specification's die area (at most 6.6 mm2) and aspect ratio (1.6:1, read within 0.05) bound the height to about 1,985 to 2,015 um, and the top's logic at 50% of its rows bounds the rows; the east-west buses that pass the queue macros need more tracks than those rows give, so the top's area above the partitions that its logic does not need is a routing strip without rows, and the partitions leave the top a corridor on Metal5 along their north edge (below, and ``runs/r17_area_recovery.rst``).

- The four partitions (806.4 x 1,712.34 um each, all R0, channel 0 in the west) stand in a row along the south edge, 10.08 um apart and 10.08 um from the west and east edges, over a 22.68 um strip for the south port buffers.
  Each takes its channel straight from the south pins below it and sends its samples straight north.
- Each partition draws nothing on Metal5 in its top 117.6 um (the corridor, 280 tracks), and its abstract leaves that strip open, so the top's nets cross the partitions there.
  The channels between the partitions hold no top cell and no top wire below the corridor; level with it they are open on every layer, so that nets cross them along the corridor and drop from the band into it, since over the partitions the corridor has no vertical layer but TopMetal1.
  The side margins hold no top cell and are not obstructed, so the top's nets may drop into the corridor there too.
- A routing strip of 30.24 um without rows runs the width of the die above the partitions, with no cell pins to take its tracks.
- A band of 211.68 um (56 rows) above it runs the width of the die and holds all the top's own logic, with an 18.9 um strip along the north edge.
  The north strip has no rows over the queue macros' width: no Metal4 strap crosses the macros, so those rows' rails would be fed only from the macros' ends, 1.4 mm apart.
  Each partition's band registers (``u_bandK``) sit in the lowest 9 rows of the band above it.
- The two queue macros stand side by side along the band's north edge with their pins facing down, 120 um from the band's west end.
  The ring slave, the register file, the time base and the queue's control, which push into the queue and whose ports are on the west edge, sit beside their east end, and the queue's read data leave along the band to every partition's band registers.
- The beam unit has a region of 1,100 um of the band's height, ending 150 um short of its east end, with the ``beam_out`` pins above its middle.
  Its adder and multipliers therefore stay together, with the applied gain copied into a register of its own beside the multipliers.
- The through bus's first stage sits in the 120 um margin by the west pins, and its second stage in the last 150 um of the band by the east pins, so the bus crosses the die once, between its stages, in one clock, in the band, the strip or the corridor.
- Inside a partition the macros keep their drawn orientation (R0 or MX), so that their Metal4 supply bars stay vertical and Metal5 straps cross them.
  From south to north: a south band of 41.58 um (input register, bank 0 access), bank 0 in R0 with pins down, bank 1 in MX with pins up, a middle band of 63.2 um (banks 1 and 2 access), bank 2 in R0, bank 3 in MX, and a north band of 728.48 um (bank 3 access, window, Farrow units, trajectory, segment register, output register).
  Strips of 60 um on both sides of the macro stack carry the vertical buses on Metal2 and Metal4: write data up from the south band, read data and addresses between the bands.
  The strips beside the banks are placement blockages, so that they serve only these buses.
  The first global route (run R05) had a 131 um middle band and open strips: the placer spread about 7,600 Farrow cells into the strips and the lower bands, and 24,313 global-route overflows followed, almost all over the banks.
  Placed with revision 0.1.4, up to 447 of the window's gates went south of the north band, towards the pins of banks 0 to 2, the nets that cross banks 2 and 3 went from 238 to 313 against the 306 tracks of the side strips, and global routing overflowed 3,366 times over banks 2 and 3, where Metal2 and Metal4 are blocked (run R19's record).
  After global placement each cell of the window, the interpolator and the trajectory that lies south of the north band now moves straight north into a slab of 20 rows above bank 3's access rows, where the legalizer settles it (``flow/ttd_channel/post_global_place.tcl``); bank 3's data registers move with them, since its pins face the north band, and the other banks' stay by their pins. On the placement that overflowed, this takes the nets across banks 2 and 3 from 313 to 251. A placement region for the window did not serve: the global placer counted more fixed area in it than the region held and diverged.

Sizes are derived as follows.

- Partition area: the synthesized logic at ``FRAC_BITS`` = 8 is 389,269 um2 after scan replacement (run R11). At 52% it needs 748,600 um2 of free area (rows) beside the four macros and their halos, which remove 629,700 um2 of rows, so 1,378,300 um2 of core in all.
  The rows beside the banks count as free area, as they do in the specification's die-area limit, although the strips' blockages keep cells out of them; on the rows that take cells the logic fills about 59%.
- Partition width: the macro width of 685.49 um plus two strips sized by their tracks (below), 806.4 um in all (1,680 sites).
  The height follows from the area: 453 rows of 3.78 um, 1,712.34 um, which gives 51.9% of 749,500 um2 and 1,380,830 um2 of die, within the specification's 1,395,000 um2.
- Die width: four partitions and five 10.08 um gaps give 3,276.0 um. At 3,300 um or more no height meets both the die-area limit and the aspect ratio; the 20.16 um gaps of runs R12 to R16 gave 3,326.4 um.
- Die height: the area limit allows at most 2,014.6 um at this width and the aspect ratio at least 1,985.5 um; 22.68 + 1,712.34 + 30.24 + 211.68 + 18.9 um give 1,995.84 um.
- Rows: the top's synthesized logic (about 290,000 um2, run R16) at 50% needs about 580,000 um2 of rows. The band's 56 rows, the south strip's 6 and the north strip's 5 beside the queue macros give 573,600 um2 (run R17's placement); the 8 rows' height that remains is the routing strip.
- The outline of runs R12 to R16 (a 70-row band over a 4-row gap, 20.16 um gaps) held 36.1% of its rows and 6.76 mm2 (run R16); the outline of runs R03 to R11 (811.2 x 1,731.24 um partitions, a 302.4 um band with the queue macros in its centre) held 30.5% (run R11).

Vertical buses in the partition's strips (global-routing tracks per strip, 0.48 um pitch, half of Metal2 and 85% of Metal4 given to global routing):

==========================================  ==========  ==========  ===========================================
quantity                                    50.4 um     60 um       note
==========================================  ==========  ==========  ===========================================
Metal2                                      52          62          half of the tracks; the rest is held for pin access
Metal4, less the supply straps              79          91          two 2 um straps every 40.32 um
both layers, both strips                    262         306
nets across banks 2 and 3                   264         264         run R12's clock tree (239 in run R11)
==========================================  ==========  ==========  ===========================================

Strips of 50.4 um overflowed global routing 2,061 times beside banks 2 and 3 (run R12).
Giving global routing 80% of Metal2 removed the overflow, but detailed routing then took long detours through the crowded bands and sign-off read -0.761 ns of setup (run R12), so the strips are 60 um with the platform's share.

East-west buses above the partitions (``scripts/track_budget.py``, which counts at cuts across the die the nets whose pins lie on both sides and the horizontal tracks that global routing has there; ``make track-budget`` runs it on the top's placement):

- The nets that must pass are the through bus (144), the segment data to every band register (128), the samples of the partitions west of the beam unit (up to 146), the queue's write and read data along the macros (about 110) and the control ring's and register file's own wiring: 470 to 610 nets at every cut between the queue macros and the beam unit.
- Global routing gets 85% of Metal3's tracks and all of Metal5's at the top (``flow/iguazu_ttd/route_capacity.tcl``), since it counts Metal5 short where Metal4 is obstructed; the budget below uses the same shares.
- The queue macros obstruct Metal1 to Metal4, so beside them only the rows below them carry Metal3, and global routing gives Metal5 over them, as over the partitions' corridor (both where Metal4 below is obstructed), 7 tracks in a 7.2 um gcell of the 17 there (run R17's congestion reports), against 16 to 17 in the band.
- The worst cut lies 150 um inside the queue macros' east end, beside the control logic that gathers there. Demand against supply there, and the global route's overflow:

  ====================================================  ======  ======  =====  ==========================
  outline                                               demand  supply  ratio  global route
  ====================================================  ======  ======  =====  ==========================
  70-row band, no corridor (run R16)                    515     712     0.72   0 overflow
  53-row band with the corridor (run R17)               520     629     0.83   38 overflow
  55-row band with the corridor (run R17)               516     662     0.78   11 overflow
  56-row band with the corridor (run R17)               518     678     0.76   0 overflow
  54-row band, 37.8 um strip, corridor (run R17)        518     745     0.70   0 overflow
  56-row band, 30.24 um strip, corridor (this outline)  529     759     0.70   0 overflow
  ====================================================  ======  ======  =====  ==========================

- The last two rows are the placements of run R17's trials on the rebuilt partition's views; the last has no rows north of the queue macros, where the 54-row one still had them.
- Without the corridor a band of 53 rows overflowed 12,885 times (run R12) and, with the band's Metal5 straps thinned to 7% of its tracks, 4,213 times after 25 rounds (run R17); 58 rows overflowed 6,387 times (run R12).
  Splitting the queue macros between the band's ends relieved the cut but spread the queue's control between them, and its occupancy update missed setup by 22 ns at placement (run R12).

Power and layers
----------------

- Partition: Metal1 rails, Metal4 straps over the logic bands and side strips, and Metal5 straps across the whole partition but its corridor.
  The Metal5 straps cross the macros' vertical Metal4 bars (``VDD!``, ``VDDARRAY!``, ``VSS!``) and are the partition's supply pins.
  Signals route on Metal1 to Metal5; in the corridor (the top 117.6 um) the partition draws nothing on Metal5, neither strap, via, wire nor fill, and the logic there is fed by the Metal4 straps from the last strap pair below (``flow/ttd_channel/post_pdn.tcl``, ``flow/common/corridor_fill.tcl``; ``scripts/clip_abstract.py`` fails the abstract if the partition's GDS holds a Metal5 shape there).
- Top: Metal1 rails, Metal4 straps in the band, Metal5 straps of 2 um every 80.64 um (7% of the band's Metal5 tracks, the one horizontal layer over the queue macros), and TopMetal1 straps over the whole die joining the partitions' Metal5 pins.
  The queue macros' supply bars are 47 um tall, shorter than that pitch, so each macro meets one strap pair only while the macros' south edge lies between about 1,813.7 and 1,858.8 um; the floorplan stage runs the grid's connectivity check on each supply net (``flow/common/check_supplies.tcl``), and sign-off's ``grid`` and ``ir`` checks read the macros' pins.
  The chip's TopMetal2 grid lands on our TopMetal1; nothing is drawn on TopMetal2.
- The 3% static drop is split into 1.5% inside a partition and 1.5% from the top's TopMetal1 to the partition pins, since the drops of the two levels add.
- Antennas at the top: the partition's abstract carries no antenna values, so a diode goes beside each partition input and beside each gate that a partition output drives, before global routing (``flow/iguazu_ttd/partition_antennas.tcl``).
  Global routing judges a long net as one wire on its layer, which its driver's diffusion protects, and its antenna repair then finds nothing to do; detailed routing hops such a wire over a blocked track, and the gate's side of the hop is joined to the driver only when the upper layer is etched.
  So a diode also goes beside each gate more than 150 um (``ANTENNA_REACH``) from its net's driver: 2,391 diodes in run R18 and 2,428 in runs R19 and R20, where 37 nets had failed the ratio after detailed routing in run R17 and 8 and 9 did in runs R18 to R20, which the ECO round's repair cleared.
  Placed at their gates where the band is full, the diodes are legalized up to 208 um away (110,545 um for the 3,588 diodes in run R19), and a branch out to such a diode can detour: a ring output drove 0.88 pF so at global routing in runs R19 and R20 (run R20's record, with five trials that did not cure it).
  A diode counts as a load of 1 in the Liberty's fan-out limit, which the flow's repair therefore keeps; sign-off counts it as capacitance only.
- The flow repairs slew and capacitance before its timing repair, power recovery and antenna repair at global routing, and these left long nets over both limits: 13 pins at the top in run R18 (``u_queue/write_slot[3]`` drove 0.70 pF by global routing's estimate), which only the ECO round repaired. Both levels now repair them once more on the final global routes, repair hold again and route the changed nets again, both with footprint matching so that no delay cell becomes a buffer (``flow/common/post_global_route.tcl``). On run R18's database such a second repair inserted 15 buffers and left no violation; in runs R19 and R20 it repaired 14 nets at the top, but the flow's result before the ECO round still broke the slew limit on 24 pins (README, Open). Run R19's repair ran without footprint matching, which the flow's helpers pass only before global routing; no delay cell of either level changed its cell between the clock tree and global routing.
- The ECO rounds on the routed database (``flow/common/eco.tcl``) judge each round on sign-off's extraction of the round before: at most five in the partition and three at the top from run R25 on, ending with the first round that changes nothing, so that the last round's input is the final layout (three and two in run R24). A round sizes each driver of a net over its limit to the strongest cell of its kind and buffers a driver still over its limit, both judged on the extraction before the round; the wiring that the round rebuilds for a resized cell is judged only by the next round. In run R23 the top's one round sized the queue's write-data mux for bit 13 of the low SRAM from ``mux2_1`` to ``mux2_2`` (0.49 pF on its net, limits 0.30 and 0.60 pF), and the rebuilt wiring came out at 777.8 fF; the second round of run R24 buffers it (``eco_cap_buffer0``), and sign-off's electrical check passes. The check for drivers still over their capacitance limit reads the report's worst pins with their figures and buffers each driver at 98% of its limit or above: OpenSTA's list of violators compares a capacitance slack with zero to within 1 fF, and a partition register at 300.57 fF against 300 fF passed four rounds unbuffered (trial T3b) while sign-off's electrical check failed it (``runs/r25_release_1_4.rst``).

Power
-----

We state the block's power from sign-off's power check at typical (1.2 V, 25 C) with extracted parasitics, clk at 115 MHz and all four channels streaming, on its workload and on a steady one (``+test=steady``, delays moving at up to 0.4 samples a clock and crossing integers 130 to 180 times in a thousand clocks).
The two differ by 0.1%.
Release 1.3's energy per clock (run R21, on run R20's layouts), in pJ:

==============================  =========  ==============================  =========
partition, by kind              pJ         top's own cells, by unit        pJ
==============================  =========  ==============================  =========
ring reads (4 a clock)          144.0      clock tree                      118.2
ring writes (as counted)        42.3       beam unit                       103.9
ring SRAMs, other               6.5        through bus                     70.8
clock tree                      96.4       bands (four)                    56.8
registers                       114.0      register file, queue, others    21.1
combinational                   147.4      port, repair and hold buffers   11.5
total (63.3 mW)                 550.7      total (44.0 mW)                 382.2
==============================  =========  ==============================  =========

The block takes 297.3 mW on sign-off's workload, four partitions and the top's own cells.
The power tool counts the ring writes at half their rate, since it takes ``A_MEN`` and ``A_WEN`` as independent where they are one net; counted by state the writes add 4.9 mW a partition (scripts/power_breakdown.py prints both).
In the partition ``u_interpolator`` takes 196 pJ a clock (its arithmetic 127, its pipeline registers 70), the ring 199 and the clock tree 96.

The changes that follow from it (RTL freeze):

- The ring banks are read only at new positions (Ring read), two reads a clock in steady streaming instead of four.
- The partition's next-segment register stands behind a clock gate (Clock gating).

After them (run R24, pJ a clock, sign-off's workload; its partition equals run R23's byte for byte, and every figure below equals run R23's):

==============================  =========  =========
partition, by kind              R20        R24
==============================  =========  =========
ring reads                      144.0      71.6
ring writes (as counted)        42.3       42.3
ring SRAMs, other               6.5        7.2
clock tree                      96.4       95.1
registers                       114.0      109.1
combinational                   147.4      148.4
total                           550.7      473.8
total, mW                       63.3       54.5
==============================  =========  =========

Each bank is read in 0.497 of the clocks.
The block takes 261.5 mW on sign-off's workload (run R20: 297.3 mW), 12.0% less, with the top's own cells at 43.5 mW (44.0 mW); on the steady workload the partition takes 54.7 mW (run R21: 63.4 mW) and the block 262.1 mW (297.6 mW).
The Farrow units' arithmetic and pipeline (196 pJ a clock), the clock tree (95 pJ) and the ring writes (42 pJ as counted, 85 pJ by state) are now the partition's largest items, and each serves every streamed sample.

The abstract Liberty of the partition carries no power, so the top's figure counts each partition with the partition's own sign-off run; chip integration takes the block's figure from this section and ``doc/integration.rst``.

Delay range and rate limits
---------------------------

- Programmed delay 0 to 1,955 samples (8.5 us at 230 MS/s); D is clamped to that range.
- Delay rate at most one sample a clock in magnitude; d1 is clamped to ±(2^45 − 1) in units of 2^-45.
  The integrator's shift rounds down, so at the positive bound D rises by 1 − 2^-29 a clock and at the negative bound it falls by exactly one sample a clock; both give advances within one to three.
- Resolution 2^-F of a sample in the interpolator (2^-8 with ``FRAC_BITS`` = 8), 2^-29 in the integrators.
- Segment length 1 to 2^20 − 1 steps (0 is taken as 1); at least 16 steps for a gap-free hand-over.
