Iguazu-TTD interface
====================

This document gives every port and register of both levels, and the outcome wherever two requests can meet on one address or resource.
Cycle, word and edge numbering follow ``doc/plan.rst`` (cycle n is the period in which the inputs of cycle n are presented, E(n) the rising edge that ends it, and word m of a channel is the input word presented in cycle m after a core reset).

Top ports (``iguazu_ttd``)
--------------------------

==========================  ===  =====  ==========  ===================================================================================
port                        dir  width  edge        function
==========================  ===  =====  ==========  ===================================================================================
``clk``                     in   1      north       core clock, 115 MHz
``rst_n``                   in   1      north       core reset, active low, asynchronous assertion
``chK_in_data`` (K = 0..3)  in   64     south       channel K input word, two samples
``chK_in_valid``            in   1      south       the word is present
``chK_in_ready``            out  1      south       high whenever the core is out of reset
``beam_out_data``           out  64     north       beam word, two samples
``beam_out_valid``          out  1      north       at least one channel counts in the word
``thru_in``                 in   144    west        front-end bus, passed through
``thru_out``                out  144    east        ``thru_in`` two clocks later
``epoch``                   in   1      west        one-clock pulse: apply buffered registers, start armed channels
``ring_clk``                in   1      west        control ring clock, 20 MHz
``ring_rst_n``              in   1      west        ring reset, active low, asynchronous assertion
``ring_in_data``            in   8      west        ring byte in
``ring_in_frame``           in   1      west        ring frame bit in
``ring_out_data``           out  8      west        ring byte out
``ring_out_frame``          out  1      west        ring frame bit out
``scan_en``                 in   1      west        scan shift enable
``test_mode``               in   1      west        test mode: reset synchronizers bypassed
``scan_in``                 in   21     south/west  chain inputs: 4K+i is partition K chain i (south, under K); 16 to 20 the top (west)
``scan_out``                out  21     south/west  chain outputs, numbered as ``scan_in``
==========================  ===  =====  ==========  ===================================================================================

Every input and output but the clocks, the resets and the ring ports is timed to ``clk``; the ring data and frame ports are timed to ``ring_clk``.
In normal operation ``scan_en`` and ``test_mode`` are 0.

Channel inputs
~~~~~~~~~~~~~~

The partition samples ``chK_in_data`` and ``chK_in_valid`` at every edge at which ``chK_in_ready`` was high during the cycle.
There is no back-pressure: ``chK_in_ready`` is high in every cycle in which the core is out of reset, and a word presented with ``chK_in_valid`` low is written as zeros and sets the channel's underflow flag.
``chK_in_ready`` falls in the cycle in which ``rst_n`` is asserted.
It rises at the third rising ``clk`` edge after ``rst_n`` rises, or at the fourth when the release falls within the recovery time of the reset synchronizer's first flop.
No word is accepted while it is low.

Beam output
~~~~~~~~~~~

Beam word m is presented in cycle m + 18.
There is no back-pressure.
With no channel counting in a word, ``beam_out_valid`` is low and ``beam_out_data`` is zero.
Both are low from the assertion of ``rst_n`` until the first word that a channel counts in.

Through bus
~~~~~~~~~~~

``thru_out`` in cycle n + 2 equals ``thru_in`` in cycle n, also during a core reset.
The bus has no other function.

Partition ports (``ttd_channel``)
---------------------------------

Every port but ``clk`` and ``rst_n`` is registered inside the partition.
``rst_n`` comes from the top's core reset synchronizer and is asserted asynchronously into every partition flop.

===================  ===  =====  =====  ========================================================================================================================
port                 dir  width  edge   function
===================  ===  =====  =====  ========================================================================================================================
``clk``              in   1      north  core clock
``rst_n``            in   1      north  synchronized core reset
``ch_in_data``       in   64     south  input word
``ch_in_valid``      in   1      south  input word present
``ch_in_ready``      out  1      south  out of reset
``scan_en``          in   1      south  scan shift enable; also the clock gate's test enable
``scan_in``          in   4      south  chain inputs
``scan_out``         out  4      south  chain outputs
``smp_out_data``     out  72     north  word m in cycle m + 12: sample 2m in bits 35:0, 2m+1 in 71:36, each I in the low and Q in the high 18 bits
``smp_out_valid``    out  1      north  word m is counted: ``cfg_enable`` was 1 in each of the cycles m+2 to m+10; ``smp_out_data`` is undefined while it is low
``seg_data``         in   128    north  segment, format in ``doc/plan.rst``
``seg_valid``        in   1      north  one-clock pulse: ``seg_data`` holds a segment for the next-segment register
``seg_ready``        out  1      north  one-clock pulse: the next-segment register was emptied
``tbase_start``      in   1      north  one-clock start pulse; in cycle j it starts an ARMED channel at word j + 14
``cfg_enable``       in   1      north  channel enable (level)
``cfg_arm``          in   1      north  one-clock arm command
``cfg_stop``         in   1      north  one-clock stop command
``sts_state``        out  2      north  channel state (IDLE 0, ARMED 1, PLAYING 2, UNDERRUN 3)
``sts_underflow``    out  1      north  one-clock event: a word was taken with ``ch_in_valid`` low
``sts_underrun``     out  1      north  one-clock event: a boundary came with no next segment
``sts_jump``         out  1      north  one-clock event: tap p−1 was not available and read as zero
``sts_clamp_delay``  out  1      north  one-clock event: D was clamped
``sts_clamp_rate``   out  1      north  one-clock event: d1 was clamped
===================  ===  =====  =====  ========================================================================================================================

Segment hand-over
~~~~~~~~~~~~~~~~~

After reset the next-segment register is empty and the top may send one segment.
The top sends a segment with a one-clock ``seg_valid`` pulse and then waits for a ``seg_ready`` pulse before it sends the next.
The partition returns ``seg_ready`` for one clock whenever its register is emptied: when an arm or a boundary loads the segment, at a STOP (even if the register was empty) and when it discards a segment in UNDERRUN.
A segment that arrives in the cycle in which a boundary needs one is not used for that boundary; the boundary underruns and the segment is discarded.

The top drives ``tbase_start``, ``cfg_enable``, ``cfg_arm``, ``cfg_stop``, ``seg_data`` and ``seg_valid`` from registers in its band, and samples ``smp_out_*``, ``seg_ready`` and ``sts_*`` into registers there.

Control ring
------------

The ring is a chain of slaves on ``ring_clk``.
Every byte and frame bit that enters on ``ring_in_*`` leaves on ``ring_out_*`` exactly eight ``ring_clk`` cycles later, changed only as described here.

A frame is eight bytes B0 to B7 with ``ring_in_frame`` high, following at least one cycle with ``ring_in_frame`` low.
That cycle counts also when it falls within a ring reset, and a byte is a B0 only after such a cycle.
A frame cut short is forwarded as it came, B0 included.
If it ended before B6 arrived, no write or push is carried out; a read is sent once B2 has arrived, changes nothing, and keeps the slave busy until its response.
A write or push cut after B6 is carried out, but no status byte returns.
Bytes beyond B7 while ``ring_in_frame`` stays high are forwarded unchanged.

=====  ==========================================================================================
byte   content
=====  ==========================================================================================
B0     hop count. The slave that receives 0 is the target. Every slave forwards B0 − 1 (mod 256).
B1     command: bit 0 is 1 for a read, 0 for a write; other bits are forwarded and ignored
B2     register address (bits 1:0 ignored)
B3–B6  data, least significant byte first: write data in, read data out
B7     status, replaced by the target: bit 0 ack, bit 1 err, bit 2 drop; other bits 0
=====  ==========================================================================================

A non-target forwards B1 to B7 unchanged, so a frame that reaches no target returns with its status byte as sent.
The target forwards B1 and B2 unchanged, replaces B3 to B6 for a read (with the read data, or zeros if the read was refused) and forwards them unchanged for a write, and replaces B7.

- ack: the access was carried out.
- err: the access was refused, because the core was in reset as the ring side sees it or a transfer was outstanding, and nothing was changed; or the transfer's response came too late for this frame, in which case the core may still carry it out.
- drop: a segment push completed, but the queue discarded the segment (queue full, or channel in UNDERRUN).

A core read is sent to the core once B2 has arrived, and a write or push once B6 has.
The response must reach the ring side in time to be placed into B3 (read) or B7 (write), which allows about six ``ring_clk`` cycles and is met with ``clk`` at its nominal frequency.
At nominal clocks a transfer is outstanding until the fourth ``ring_clk`` edge after the edge that takes its B2 (read) or B6 (write or push), so a frame that follows another after a single cycle with ``ring_in_frame`` low is served.
If the response is late, the frame gets err.
The transfer then stays outstanding until its response arrives, and frames in the meantime that need a transfer are refused.

Registers
~~~~~~~~~

=======  ===========  ======  ======  ================================================================================================
address  name         domain  access  content
=======  ===========  ======  ======  ================================================================================================
0x00     ID           core    R       0x54544400 + FRAC_BITS
0x04     CMD          core    W       bits 3:0 ARM channel 0..3, bits 7:4 STOP channel 0..3; reads 0
0x08     ENABLE       core    RW      bits 3:0 buffered channel enables; reset 0
0x0C     GAIN         core    RW      bits 15:0 buffered beam gain, LSB 2^-14; reset 0x4000
0x10     APPLIED      core    R       bits 3:0 applied enables, bits 31:16 applied gain
0x14     FLAGS        core    R/W1C   bit 6c+f for channel c: f = 0 underflow, 1 underrun, 2 jump, 3 clamp delay, 4 clamp rate, 5 drop
0x18     STATE        core    R       byte c: bits 1:0 state of channel c, bits 7:2 its queue occupancy (0 to 32)
0x20     SEG_W0       ring    W       segment bits 31:0 for the next push; reads 0
0x24     SEG_W1       ring    W       segment bits 63:32; reads 0
0x28     SEG_W2       ring    W       segment bits 95:64; reads 0
0x2C     RING_STATUS  ring    R       bit 0 core in reset (as the ring side sees it), bit 1 transfer outstanding
0x30+4c  PUSH c       core    W       segment bits 127:96; pushes {data, SEG_W2, SEG_W1, SEG_W0} to channel c's queue; reads 0
=======  ===========  ======  ======  ================================================================================================

Bits that the table does not name read 0 and ignore writes.
Every other address is a core register that reads as zero and ignores writes.
A write to a read-only register (ID, APPLIED, STATE, RING_STATUS) is answered with ack and changes nothing, except that a write to RING_STATUS, like every ring-domain write, is refused with err while a transfer is outstanding.
A ring-domain register is read or written at once, without a transfer, and its writes are refused during a transfer because the staging registers are the push's held data.
A RING_STATUS read returns the status as it stands at the ``ring_clk`` edge that puts the frame's B3 on ``ring_out_data``, eight cycles after B3 arrived.
Reset values: core registers 0 except GAIN, so APPLIED reads 0 (gain included) until the first ``epoch``; the staging registers have no reset and hold arbitrary data until written.
Queue occupancy counts complete segments in the top's queue, not the one held in the partition's next-segment register.

Outcomes where requests meet
----------------------------

===================================================  ===============================================================================================================
case                                                 outcome
===================================================  ===============================================================================================================
ring read and write of one bank address at one edge  cannot occur for any delay up to DMAX (read offset K = 7 positions); an assertion in the bank wrapper checks it
queue read and write of one row at one edge          cannot occur: a push writes a slot that holds no unread segment
push to a full queue (32 segments)                   discarded; queue unchanged; handshake completes with ack and drop; sticky drop flag set
push to a channel in UNDERRUN                        as for a full queue
push and hand-over of one channel in one clock       both take place; occupancy unchanged
hand-over in the cycle the queue empties             the segment is handed over; occupancy becomes 0; a boundary after it underruns unless a push arrives in time
segment arriving in the clock its boundary needs it  not used; the boundary underruns and the segment is discarded
ARM with the next-segment register empty             ignored; state stays IDLE
ARM and STOP of one channel in one write             STOP is carried out, ARM is ignored
flag set by an event in the clock of its W1C write   the flag stays set
ring frame cut by or running past a ring reset       ignored to its end; its bytes taken after the release are forwarded unchanged, those taken while the slave is in reset leave low
ring access to a core register during core reset     refused with err; nothing changes
push during core reset                               refused with err; nothing is written
a transfer outstanding when the core enters reset    the frame waiting for it, if any, gets err; the core's state is reset anyway
a transfer outstanding when the ring is reset        may or may not have been carried out in the core; no response is delivered
``epoch`` while channels play                        buffered registers applied; ARMED channels start; playing channels are not touched
two ``epoch`` pulses within 16 clocks                each applies the registers; an ARMED channel starts with the first pulse after its arm
``epoch`` during core reset                          ignored
``chK_in_valid`` low                                 the word is written as zeros; underflow flag set; the write position advances as usual
===================================================  ===============================================================================================================

Resets
------

================  ======================================================================================================
reset             what it does alone
================  ======================================================================================================
``rst_n``         Resets every core flop of the top and the partitions but the crossing's synchronizers and held data:
                  register file, queue pointers, time base, beam
                  pipeline, channel states (IDLE, D = 0), write positions and written counts. ``chK_in_ready``,
                  ``beam_out_valid`` and ``beam_out_data`` fall at once. Ring memories and queue memories keep their
                  contents but are treated as empty. The ring slave keeps forwarding frames and refuses every transfer
                  with err until it sees the core out of reset; ring-domain registers keep their values. ``thru_out``
                  keeps flowing.
``ring_rst_n``    Resets the ring slave: the delay line (``ring_out_*`` low), frame state, outstanding transfer and
                  request toggle. The staging registers keep their values. The core keeps running and keeps its
                  registers; the beam is not disturbed.
================  ======================================================================================================

Each reset must be held low for at least four ``ring_clk`` cycles (200 ns) and four ``clk`` cycles, with both clocks running.
Shorter resets are not supported.
Outside a reset ``ring_clk`` may stop, also within a frame, and the slave goes on where it stopped.
No port accepts a transfer while the logic behind it is in reset: channel words need ``chK_in_ready``, ring frames are ignored during a ring reset, transfers are refused during a core reset, and ``epoch`` is ignored.
For the ``clk`` ports the core counts as in reset until the first cycle in which ``chK_in_ready`` is high, so ``epoch`` is taken from that cycle on, like the channel words.
The ring slave takes its first byte at the third ``ring_clk`` edge after ``ring_rst_n`` rises, or at the fourth when the release falls within the recovery time of the synchronizer's first flop.
The first access after a reset ends is served normally: a ring frame whose B0 arrives in the fourth ``ring_clk`` cycle after ``ring_rst_n`` rises (taken at the fourth edge), a channel word or ``epoch`` in the first cycle with ``chK_in_ready`` high, and a core transfer once RING_STATUS bit 0 reads 0.
