Ruddock-DUC interface
=====================

The block ``duc`` takes baseband samples and configuration packets from four
SerDes lanes on its west edge and sends one complex sample per core cycle to
the JESD204C transmit transport layer on its east edge. This note gives what is
seen at the ports and registers, fully enough to build a checker from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 1.0625 GHz (941.176 ps)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``laneN_clk`` (N = 0..3)
     - in
     -
     - lane N recovered clock, 195.3125 MHz (5120 ps)
   * - ``laneN_rst_n``
     - in
     - async
     - lane N reset, active low
   * - ``laneN_data[31:0]``
     - in
     - ``laneN_clk``
     - lane word
   * - ``laneN_valid``
     - in
     - ``laneN_clk``
     - lane word present in this lane cycle
   * - ``rb_data[31:0]``
     - out
     - ``core_clk``
     - read-back beat
   * - ``rb_valid``
     - out
     - ``core_clk``
     - read-back beat present
   * - ``rb_ready``
     - in
     - ``core_clk``
     - host takes the beat
   * - ``dac_i[15:0]``, ``dac_q[15:0]``
     - out
     - ``core_clk``
     - output sample, two's complement
   * - ``dac_channel[1:0]``
     - out
     - ``core_clk``
     - channel of the output slot
   * - ``dac_valid``
     - out
     - ``core_clk``
     - the slot carries a live sample of its channel
   * - ``dac_frame``
     - in
     - ``core_clk``
     - frame strobe from the transport layer
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable, 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - each chain's clock
     - scan chains, stitched in layout; ``scan_out`` is 0 in the RTL

Samples
-------

A sample is 32 bits: I in bits 31:16 and Q in bits 15:0, each a 16-bit
two's complement number. Where two samples share a 64-bit word, the earlier
one is in bits 31:0. Where four share a 128-bit word, sample k is in bits
32k+31:32k.

Link framing
------------

Each lane delivers one 32-bit word in every lane cycle in which
``laneN_valid`` is high. The four lanes together form link words of 128 bits,
lane 0 in bits 31:0 and lane 3 in bits 127:96. A link word therefore carries
lane k's word in bits 32k+31:32k.

Frames
~~~~~~

The link is divided into frames of 64 link words. Link word 0 of every frame
is the alignment marker ``32'hA5C3_3C5A`` on all four lanes. Link words 1 to
63 carry packets. A packet never spans a marker, so link word 1 of every frame
holds a header.

Alignment
~~~~~~~~~

The block starts unaligned and acquires in three steps:

1. Hunt. Each lane independently discards words until the marker value is at
   its head. When all four lanes hold a marker at their head, the four markers
   are taken together.
2. Verify. The next 63 link words are taken in lockstep and discarded. The
   64th must be the marker on all four lanes. If it is, the block is aligned.
   Otherwise it returns to hunt.
3. Aligned. Link words are taken in lockstep. Every 64th link word must be the
   marker on all four lanes; the other 63 are passed to the packet parser,
   whatever their value. A value equal to the marker in a packet is data.

The block drops alignment, flushes the lanes and returns to hunt when any of
these happens:

- a lane is in reset (``laneN_rst_n`` low), or its reset has not yet been seen
  to end in the core domain,
- a lane clock has not toggled for 16 core cycles,
- a lane's elastic buffer holds 14 or more words as seen from the core,
- an expected marker is missing on any lane while aligned,
- the core is reset.

A lane that is reset, or whose clock stops, discards the words it holds
without a count.

A flush pops every lane that has been up throughout it, one word per cycle,
while a drop condition holds and then until those lanes are empty. A lane that
was down during the flush emptied its own buffer, so the flush leaves it alone
and its words reach the hunt. If such a lane reaches 14 words before the flush
ends, because another lane is still down, the flush pops it from then on like
the other lanes, and its words up to the end of the flush are lost. The flush
therefore ends at most 24 core cycles after the last lane is seen up, whatever
the order and distance in time at which the lanes come back. After a lane reset the condition ends at most 6
core cycles after the lane's third rising clock edge, and the lane's words
from that edge on are kept. After a stopped lane clock runs again the
condition ends at most 6 core cycles after its first rising edge. That lane's
words from its third edge on are kept, and the first two can be lost. A flush
started by an overflow or a missing marker ends at most 24 core cycles after
its cause is seen. A lane word is seen from the core 4 to 5 core cycles after
it is sampled.

When two lanes come back a few lane cycles apart, a frame marker can reach
the later lane after the flush has popped its copies on the other lanes. The
later lane keeps it, and it then acts as a false marker in the hunt (see
below), so the block acquires one frame later.

A word that fails a marker check is not popped at once. After a failed
verify, the hunt discards it on every lane where it is not the marker and
keeps it where it is. After a loss from the aligned state, the flush
discards it.

In hunt, a lane whose head holds the marker value waits there for the other
lanes. A marker value that is not a frame marker (packet data seen during a
hunt) therefore holds its lane. If the frame marker reaches the other lanes
within 12 words, the hunt takes the false marker with them and the verify
fails. Otherwise the lane reaches 14 words and is flushed. In both cases a
frame marker that arrives up to 17 words after the false one can be lost, and
the block then acquires on a later frame.

Each loss of alignment from the aligned state increments
``ALIGN_LOSS_COUNT``. A return from verify to hunt does not. Link words that
arrive while the block is not aligned are dropped. ``DROPPED_WORDS`` counts
every lane word that a flush pops, the words that the core already holds
toward an incomplete link word included, and every lane word that the hunt
discards. The words of a lane that the flush pops after it reached 14 words
are counted, and the words that a lane loses to its own reset or stopped
clock are not. The 63 link words of the verify frame are not counted. A lane word
that arrives while that lane's elastic buffer is full (16 words) is lost.
This appears as a missing marker at the next frame.

A link word may reach one lane up to 8 lane cycles after it reaches another,
in addition to the phase difference of their clocks.

Packets
~~~~~~~

The first link word of a packet is its header. The header's type is in bits
31:28 of the lane 0 word.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - header fields
     - length in link words
   * - 0
     - idle
     - none
     - 1
   * - 1
     - samples
     - lane 0 bits 25:24 channel, bits 5:0 payload length L (1 to 62)
     - 1 + L
   * - 2
     - register write
     - lane 1 bits 15:0 address, lane 2 write data
     - 1
   * - 3
     - register read
     - lane 0 bits 7:0 tag, lane 1 bits 15:0 address
     - 1
   * - 4 to 15
     - reserved
     - none
     - 1, counted in ``HEADER_ERR_COUNT`` and ignored

Each payload link word of a sample packet carries four consecutive samples of
its channel, the earliest on lane 0. A sample packet whose length is 0 or
would cross the next marker is a header error: it is counted, and the parser
treats the rest of the frame as idle. Reserved header bits are ignored.

A channel's payload words are written to its buffer only while the channel
is running (see Channel state). A payload word for a channel that is not
running is dropped without a count.

Register read-back
------------------

A register read produces a response of two beats on ``rb_data``: first
``{tag[7:0], 8'h00, address[15:0]}``, then the register's value. A beat
moves when ``rb_valid`` and ``rb_ready`` are both high at a rising edge of
``core_clk``. ``rb_valid`` stays high and ``rb_data`` stays unchanged until
the beat moves. Responses leave in the order in which the reads were parsed.

The response FIFO holds 8 responses. A response counts against the 8 until
its second beat is on ``rb_data``. A read that finds the FIFO full is dropped:
``RB_DROP_COUNT`` increments and ``STICKY.RB_DROP`` is set. Writes never wait
for reads. The host keeps at most eight reads outstanding, and detects a lost
read by a missing tag: responses carry tags in the order of the reads, so a
response whose tag is later than the one expected retires every tag between.

A packet executes at most 13 core cycles after the last lane word of its
link word is sampled, in link-word order. A write takes effect at that edge,
and a read returns the register values that stand after it. With the FIFO
empty and ``rb_ready`` high, the read's first beat is on ``rb_data``
3 cycles after the read executes. A write and a later read of the same register in
the next link word return the written value. Reads have no side effects.

The port accepts no beat while the core is in reset: ``rb_valid`` falls as
soon as ``core_rst_n`` falls, without waiting for a clock edge, and stays 0
until the first response after reset.

Registers
---------

Addresses are 16-bit word addresses. Unlisted addresses read 0 and ignore
writes. Fields not listed read 0. RO registers ignore writes. Counters are
32-bit, saturate at ``32'hFFFF_FFFF`` and clear on any write. A counter that
counts and is cleared in the same cycle counts from 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - bits 31:16 block code ``16'h4455``, bits 15:12 TAPS, bits 11:8 resampler polynomial order (3), bits 7:0 register map revision (``8'h01``)
   * - ``0x0001``
     - ``STATUS``
     - RO
     - bit 0 aligned, bits 7:4 lane N up (out of reset and clock running), bits 11:8 channel N running, bits 15:12 channel N producing
   * - ``0x0002``
     - ``STICKY``
     - W1C
     - bit 0 ``ALIGN_LOSS``, bit 1 ``RB_DROP``, bit 2 ``HEADER_ERR``, bit 3 ``FRAME_PHASE``, bits 7:4 channel N buffer overflow, bits 11:8 channel N underrun
   * - ``0x0008``
     - ``ALIGN_LOSS_COUNT``
     - counter
     - losses of alignment
   * - ``0x0009``
     - ``DROPPED_WORDS``
     - counter
     - lane words discarded by the hunt or popped by a flush (all lanes)
   * - ``0x000A``
     - ``RB_DROP_COUNT``
     - counter
     - reads dropped with the response FIFO full
   * - ``0x000B``
     - ``HEADER_ERR_COUNT``
     - counter
     - reserved types and bad sample lengths
   * - ``0x0100 + 0x10*c + 0``
     - ``CH_CTRL``
     - RW
     - bit 0 enable, bits 2:1 rate (0: 30.72, 1: 61.44, 2: 122.88 Msps; 3 reads back as written and acts as 2)
   * - ``+1``
     - ``CH_START``
     - RW
     - bits 9:0 start level in samples; bits 1:0 are ignored and read as 0
   * - ``+2``
     - ``CH_STEP``
     - RW
     - N, 32 bits (reset 49152)
   * - ``+3``
     - ``CH_MODULUS``
     - RW
     - M, 32 bits (reset 53125)
   * - ``+4``
     - ``CH_MU_RECIP``
     - RW
     - bits 16:0, R (reset 80846)
   * - ``+5``
     - ``CH_MU_SHIFT``
     - RW
     - bits 4:0, s (reset 0)
   * - ``+6``
     - ``CH_GAIN``
     - RW
     - bits 15:0 unsigned, gain G/16384 (reset 16384)
   * - ``+7``
     - ``CH_LEVEL``
     - RO
     - bits 10:0, samples in the channel buffer, a multiple of 4
   * - ``+8``
     - ``CH_UNDERRUN_COUNT``
     - counter
     - restarts caused by underrun
   * - ``+9``
     - ``CH_OVERFLOW_COUNT``
     - counter
     - payload words dropped with the buffer full

The ``ID`` value tells the two levels apart by their tap count:

.. list-table::
   :header-rows: 1

   * - level
     - TAPS
     - ``ID``
   * - ``duc``
     - 4
     - ``32'h4455_4301``
   * - ``duc_t6``
     - 6
     - ``32'h4455_6301``

At reset ``CH_CTRL`` and ``CH_START`` are 0. A write to ``CH_STEP``,
``CH_MODULUS``, ``CH_MU_RECIP``, ``CH_MU_SHIFT`` or ``CH_GAIN`` of a running
channel takes effect from some output of that channel within 8 cycles; the
exact output is free. Software changes them only on a stopped channel when it
needs a defined switch point.

Channel state
-------------

A channel is running when ``CH_CTRL.enable`` is 1, the link is aligned, and
no restart is in progress. Each of these events restarts the channel:

- enable falls or rises, or the rate field of an enabled channel is written
  with another value (3 and 2 count as different),
- alignment is lost (all channels),
- the channel's resampler input runs empty while it is producing (underrun,
  counted in ``CH_UNDERRUN_COUNT`` and ``STICKY``).

A restart holds the channel out of running for 16 core cycles. For a register
write the hold counts from the write's execution (see Register read-back).
While a channel is not running its buffer, filter histories, resampler input
and phase are cleared, payload words for it are dropped, and its output slots
carry ``dac_valid`` = 0 with zero data.

Once running, a channel stores payload words and starts processing when its
buffer holds at least ``CH_START`` samples. A write to ``CH_START`` while the
channel is running takes effect only until the channel starts processing. The
resampler starts producing once it has buffered enough filtered samples; from
then on every output slot of the channel carries ``dac_valid`` = 1 until the
next restart. The channel then produces exactly the output sequence that the
processing below gives for the samples stored since the restart, from cleared
state. A channel is producing from its first live output slot to its next
restart.

An underrun restart discards every sample that the channel still holds.
Each half-band pass emits its input 12 samples late and works on blocks of
8, so a stored sample x[m] reaches the resampler input only once sample
``8 * floor((m + d) / 8) + 7`` is stored, where d is 21, 18 or 12 at 30.72,
61.44 or 122.88 Msps. When the input stops after L samples stored since the
restart, the last ``d + L mod 8`` of them never reach the resampler, and
samples stored shortly before an underrun can still be on their way through
the engine. At full load a sample took at most 176 core cycles from that
later store, or from the start level if that came later, to the resampler
input, unless the resampler input was full (*Ruddock-DUC signal
processing*, section Transit to the resampler). This is the longest time
seen in simulation, not a proven bound. No channel underran there while
every sample x[n] with ``n mod 8 = 7`` was stored at least 178 core cycles
before the resampler read the copy of x[n - d - 7], so an underrun under
that condition points to a fault. A host that sends at exactly the channel's
rate needs a start level that covers the transit. Such channels underran
repeatedly at a start level of 0 and never at 64.

The channel buffer stores and frees whole payload words, so ``CH_LEVEL`` is
a multiple of 4. A payload word that finds 1024 samples stored is dropped,
counted in ``CH_OVERFLOW_COUNT`` and sets ``STICKY``. A dropped word is
missing from the processed sequence; the channel is not restarted.

Processing
----------

The processing of one channel is bit-exact. All arithmetic is two's
complement on integers. ``a >>> k`` is an arithmetic shift right (floor), and
``sat16(v)`` clamps v to [-32768, 32767]. I and Q are processed alike and
separately.

Guard bit
~~~~~~~~~

Each stored sample x enters the first filter pass as ``x >>> 1``.

Half-band passes
~~~~~~~~~~~~~~~~

A channel at 30.72 Msps passes through three half-band interpolators, one at
61.44 Msps two and one at 122.88 Msps one. Each pass doubles the rate with the
same 47-tap filter. For input samples x[n] of a pass, with x[n] = 0 before
the first sample after a restart, the window is w[j] = x[n - 23 + j] for
j = 0..23 and the pass emits two samples for each input n:

- first ``w[11]``,
- then ``sat16((acc + 65536) >>> 17)`` with
  ``acc = sum over k = 0..11 of HB_COEF[k] * (w[11 - k] + w[12 + k])``.

``HB_COEF`` (18-bit signed, 17 fraction bits) is listed in the plan and in
the generated package ``duc_coeffs_pkg``.

Resampler
~~~~~~~~~

The last pass delivers samples at 245.76 Msps to the resampler of the
channel. The resampler keeps a history h[0..TAPS-1] of the last TAPS samples
(h[0] the newest, all 0 after a restart) and a phase P (0 after a restart).
For each output of the channel, in order:

1. ``S = P + N``. If ``S >= M``, then ``P = S - M`` and the next filtered
   sample is shifted into the history; else ``P = S``.
2. ``mu = min(65535, ((P >> s) * R) >> 16)``, where ``P >> s`` is taken to
   16 bits.
3. ``c_k = (sum over t = 0..TAPS-1 of FARROW_COEF[k][t] * h[t]) >>> 14`` for
   k = 0..3.
4. ``a = c_3``, then for k = 2, 1, 0: ``a = ((a * mu) >>> 16) + c_k``.
5. ``y = sat16((a + 2) >>> 2)``.

``FARROW_COEF`` (18-bit signed, 16 fraction bits) depends on TAPS and comes
from the generated package. TAPS is 4 in ``duc`` and 6 in the derivative
block ``duc_t6``, whose ports, registers and cycle timing are those
of ``duc`` apart from the ``ID`` value (*Ruddock-DUC signal processing*,
section Six-tap level duc_t6).
The software sets ``s`` and ``R`` from M so that ``M >> s`` lies in [32768,
65535] and ``R = min(131071, floor(2^32 / (M >> s)))``. The software keeps N <
M, so the resampler takes at most one sample per output. The engine keeps up
with any such ratio on all four channels at once (*Ruddock-DUC signal
processing*, section Transit to the resampler). P is held in 32 bits. N =
49152 and M = 53125 convert 245.76 to 265.625 Msps exactly.

Output stage
~~~~~~~~~~~~

``dac_i = sat16((y_i * G + 4096) >>> 13)``, and likewise ``dac_q``, where G is
the channel's ``CH_GAIN``. G = 16384 therefore restores the guard bit.

Converter bus
-------------

The bus carries one slot per core cycle, and the slots rotate through
channels 0, 1, 2 and 3. ``dac_frame`` is a periodic strobe whose period is a
multiple of 4 cycles. If ``dac_frame`` is high in cycle t, channel 0's slot is
on the bus in cycle t + 4, so channel c is on the bus in cycles t + 4 + c +
4k.

- After core reset, ``dac_valid`` is 0 and the data are 0 until the first
  strobe has set the slot phase. That strobe sets no status bit.
- A later strobe that finds channel 0's slot in another phase moves the
  rotation to the new phase and sets ``STICKY.FRAME_PHASE``. The slots around
  the move may repeat or skip one output of a channel.
- In a slot of a channel that is not producing, ``dac_valid``, ``dac_i`` and
  ``dac_q`` are 0. ``dac_channel`` always names the slot's channel once the
  phase is set.

Each producing channel emits one output every 4 cycles, so four producing
channels fill every slot.

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Registers return to their reset values, all channels stop, alignment is
       lost and the response FIFO empties. ``dac_valid``, ``dac_i`` and
       ``dac_q`` are 0 from the second rising edge of ``core_clk`` after
       ``core_rst_n`` falls until the next strobe. Lane words arriving during
       a core reset are dropped at the lanes.
   * - ``laneN_rst_n``
     - Lane N's elastic buffer empties and takes no words. The words it held
       are lost without a count. This holds with the lane clock stopped too. The core drops
       alignment, flushes all four lanes, restarts every channel and
       re-acquires on the markers that arrive after the flush (see
       Alignment). The core's registers keep their values.

A reset ends inside the block a fixed number of clock edges after its port
rises. Lane N's reset ends at the second rising edge of ``laneN_clk`` after
``laneN_rst_n`` rises: a word sampled at that edge or earlier is dropped, and
the word sampled at the third edge is the first one taken. The core's reset
ends at the fourth rising edge of ``core_clk`` after ``core_rst_n`` rises
(three synchronizer stages and one stage of the reset tree), and a
``dac_frame`` strobe that is high in the cycle this edge starts sets the slot
phase.

After a core reset each lane drops words until it has seen the reset end.
The core holds its reset flag to each lane until that lane's clock has run
for 63 core cycles, so with the lane clocks running a lane takes words again
at most 17 lane cycles after ``core_rst_n`` rises. When the lane's own reset
ends later, the lane takes words again 16 lane cycles after the end of that
reset. Words dropped at a lane in this way are not counted.

The five resets can be released in any order and at any distance in time.

Alignment needs the hunt marker and one verify frame, so the first packet
after a reset is taken from the frame after the second marker, and a register
read or write may be sent in that packet. The markers count from those that
reach the lanes after the flush has ended (see Alignment).
