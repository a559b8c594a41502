Ruddock-DUC signal processing
=============================

Each channel passes one, two or three times through the same 47-tap
half-band interpolator until it reaches 245.76 Msps, and is then resampled
to 265.625 Msps by a cubic Farrow resampler. A gain stage scales the result
for the converter bus. The bit-exact rules are those of the interface note
(*Ruddock-DUC interface*, section Processing). These notes give the reasons
for the lengths, word widths and depths behind those rules.

The coefficients come from ``model/gen_coeffs.py``, which writes the package
``rtl/duc_coeffs_pkg.sv``. ``model/duc_model.py`` is the bit-accurate model of
one channel and ``model/hb_sched.py`` the cycle model of the half-band
scheduler. ``python3 tests/model_selftest.py`` checks the package against the
generator, evaluates it in Icarus, Verilator and yosys, and runs the models
against the hand-computed cases in ``tests/cases``. With ``--level duc_t6`` it
checks the six-tap level's package ``rtl/duc_t6_coeffs_pkg.sv`` in the same
way (section Six-tap level duc_t6).

Half-band filter
----------------

The hardest case is a 100 MHz NR carrier sent at 122.88 Msps. Its 273
resource blocks occupy 98.28 MHz, so the signal reaches 0.40 of the input
rate and its first image after interpolation starts at 0.60. We therefore
design for a passband edge at 0.4 and a stopband edge at 0.6 of the input
rate, which is 0.2 and 0.3 of the output rate. A 30.72 or 61.44 Msps channel
carries a narrower carrier relative to its rate and meets the same filter
with room to spare.

We set the stopband target at 70 dB. That is 25 dB under the 45 dB
adjacent channel leakage ratio of an NR base station, so the digital images
use a small part of the budget that the DAC and the analogue chain share.
A half-band filter has 4m - 1 taps, and each step of four taps gains about
6 dB at this transition width. The table gives the attenuation after
quantization to 18 bits, printed by ``python3 model/gen_coeffs.py --report``.

.. list-table::
   :header-rows: 1

   * - length
     - attenuation
   * - 39
     - 63.3 dB
   * - 43
     - 69.1 dB
   * - 47
     - 74.8 dB
   * - 51
     - 80.4 dB

43 taps miss the target by 0.9 dB, so we use 47. The filter has 12 distinct
odd-phase coefficients, so an evaluation takes 12 multiplies for I and 12
for Q after the symmetric pre-add.

The design is an equiripple fit of the odd phase by least squares with
Lawson reweighting. Only the passband is fitted, because the half-band
symmetry makes the stopband error a mirror of it. Rounding moves the sum of
the coefficients to exactly 65536, so the odd phase has a DC gain of exactly
1 and a constant input passes unchanged. After quantization the response is:

- passband ripple 0.00166 dB peak to peak from 0 to 0.4 of the input rate,
- stopband attenuation 74.75 dB from 0.6 of the input rate.

.. _half-band-table:

The coefficients (18-bit signed, 17 fraction bits) are listed below. ``g[0]``
is the one nearest the centre and multiplies ``w[11] + w[12]``. The table is
printed by ``python3 model/gen_coeffs.py --report``.

.. list-table::
   :header-rows: 1

   * - k
     - g[k]
     - value
   * - 0
     - 82972
     - 0.63302612
   * - 1
     - -26391
     - -0.20134735
   * - 2
     - 14406
     - 0.10990906
   * - 3
     - -8909
     - -0.06797028
   * - 4
     - 5693
     - 0.04343414
   * - 5
     - -3615
     - -0.02758026
   * - 6
     - 2228
     - 0.01699829
   * - 7
     - -1308
     - -0.00997925
   * - 8
     - 716
     - 0.00546265
   * - 9
     - -355
     - -0.00270844
   * - 10
     - 151
     - 0.00115204
   * - 11
     - -52
     - -0.00039673

Farrow resampler
----------------

The resampler input is 245.76 Msps and carries signal up to 49.14 MHz, which
is 0.2 of its rate. Its output is ``x(n - TAPS/2 + mu)``, where ``h[0] =
x(n)`` is the newest sample in the history. For even TAPS the interval lies
between the two middle taps. For odd TAPS the output is half a sample off the
taps at ``mu = 0``, which gives the same symmetric span and only a fixed
delay.

A cubic fit of each tap to a Kaiser-windowed sinc needs ``mu**2``
coefficients beyond -2 at even TAPS, outside the 18-bit format with 16
fraction bits. We therefore fit the branches directly to the ideal delay over
the signal band, for every TAPS. The complex error over mu in [0, 1) and 0 to
0.2 of the input rate is minimized by least squares with Lawson reweighting.
Every branch is held to an exact DC sum (65536 for branch 0, 0 for the
others), so a constant passes unchanged at every mu. At four taps this gives
-39.2 dB, against -25.8 dB for cubic Lagrange interpolation.

The worst-case interpolation error over the band, after quantization, is
printed by ``python3 model/gen_coeffs.py --report``:

.. list-table::
   :header-rows: 1

   * - TAPS
     - design
     - error
     - largest coefficient
   * - 4
     - least squares over the band
     - -39.2 dB
     - 83433
   * - 5
     - least squares over the band
     - -51.3 dB
     - 79388
   * - 6
     - least squares over the band
     - -58.7 dB
     - 100291
   * - 7
     - least squares over the band
     - -60.0 dB
     - 83482
   * - 8
     - least squares over the band
     - -59.7 dB
     - 111732

Above six taps the cubic in mu limits the error, so seven and eight taps gain
little. TAPS sets most of the cell count, and the rule for the block is to
take the value in 4 to 8 whose placed design comes nearest 48,000 cells. The
first synthesis at TAPS = 6 gave 91,088 cells, and the resampler alone was
41,400 cells at six taps and 29,700 at four, so TAPS = 4 is the value. The
package is written by ``python3 model/gen_coeffs.py --taps 4``, and the table
below is the one that ``--report --taps 4`` prints. The self-test compares
the package with the table of its own TAPS value and fails if they differ or
if the notes have no table for that value.

.. _farrow-table-4:

Branch coefficients for TAPS = 4 (18-bit signed, 16 fraction bits). Row k
multiplies ``mu**k`` and column t the sample t steps older than the newest.

.. list-table::
   :header-rows: 1

   * - k
     - t = 0
     - t = 1
     - t = 2
     - t = 3
   * - 0
     - 112
     - -70
     - 65329
     - 165
   * - 1
     - -14509
     - 66461
     - -23153
     - -28799
   * - 2
     - 378
     - 40123
     - -83433
     - 42932
   * - 3
     - 14183
     - -41184
     - 41186
     - -14185

The resampler sets the tone signal-to-noise ratio of the channel. Its error
changes with mu, so a tone at f leaves images at f + k x 245.76 MHz, folded
into the 265.625 Msps output. The first of them (k = -1) lies 19.865 MHz
above the tone and the second (k = +1) 19.865 MHz below it. With the
resampler's images of orders -6 to 6 fitted out of the output, 67 to 71 dB
remain, mostly the half-band images near -75 dBc and the guard bit's offset
at -79 dBc. The integer datapath loses at most 0.1 dB against the same
coefficients in floating point.

The image level follows the tone's frequency in MHz, not its fraction of the
channel rate. With the band fit it rises from -70 dBc at 6 MHz to a plateau
of -48 to -50 dBc, all images together, from 25 to 37 MHz (0.10 to 0.15 of
245.76 Msps), and has a notch near 45 MHz. A tone at 0.39 of 61.44 Msps
(23.96 MHz) therefore sits on the plateau, while the same fraction of
122.88 Msps (47.92 MHz) lands next to the notch and hides the worst case of
that rate by 5 dB. ``python3 tests/model_selftest.py`` takes, for each rate,
the worst of eight tones from 0.05 to 0.39 of the channel rate and holds it
to 60 dB. At TAPS = 4 it prints:

.. list-table::
   :header-rows: 1

   * - channel rate
     - worst tone
     - tone SNR
     - largest resampler image
     - against the 70 dB image target
     - against the 45 dB ACLR
   * - 30.72 Msps
     - 11.98 MHz
     - 59.1 dB
     - -60.9 dBc at 31.85 MHz
     - 9.1 dB over
     - 15.9 dB under
   * - 61.44 Msps
     - 23.96 MHz
     - 49.7 dB
     - -51.3 dBc at 43.83 MHz
     - 18.7 dB over
     - 6.3 dB under
   * - 122.88 Msps
     - 30.72 MHz
     - 47.9 dB
     - -49.4 dBc at 50.59 MHz
     - 20.6 dB over
     - 4.4 dB under

The half-band images are held 25 dB under the ACLR, and the four-tap
resampler's images miss that target by 9 to 21 dB. A wide carrier at 61.44
or 122.88 Msps keeps most of its image inside its own band, where it counts
against EVM, but each image is shifted 19.9 MHz and spills that far past the
carrier edge into the adjacent channel. At 30.72 Msps most of the image falls outside the carrier. We have
not run a modulated carrier through the model, so the share of the ACLR that
these images take is not measured. Six taps give 70.4, 70.6 and 65.6 dB
with the largest image at -70.2 dBc or lower.

We found no set of four-tap coefficients that reaches 60 dB at every rate.
A fit of only the part of the error that varies with mu, with the fixed
frequency response weighted down, gives 58.6, 51.4 and 50.0 dB. A fit over
0 to 0.1 of the input rate gives 69.8 and 71.0 dB at the 0.39 tones of 30.72
and 61.44 Msps but 37.7 dB at 122.88 Msps, and cubic Lagrange interpolation
behaves the same way (71.3, 59.8 and 35.9 dB at the 0.39 tones). The 98.3 MHz carrier of the
122.88 Msps rate needs the whole band to 0.2, and there four taps of a cubic
leave images near -50 dBc. The miss stands in the pending list, because the
cell-count rule sets TAPS. The SNR still lies far inside the EVM budget of
256-QAM (3.5%, about -29 dB).

The software sets ``R = floor(2^32 / (M >> s))``. When ``M >> s`` is exactly
32768 this gives 131072, which does not fit the 17-bit ``CH_MU_RECIP``. The
software must then write 131071, which makes mu at most one step low.

Six-tap level duc_t6
--------------------

``duc_t6`` is the same block built at TAPS = 6. Its top ``rtl/duc_t6.sv`` is
``rtl/duc.sv`` under its own module name, written by ``python3
model/gen_level_top.py --name duc_t6``, and it takes the package that
``python3 model/gen_coeffs.py --taps 6 --out rtl/duc_t6_coeffs_pkg.sv``
writes. Ports, registers and the bit-exact processing are those of ``duc``,
with six taps in the resampler history. The package also carries the
``ID`` value, whose tap-count field reads 6 (``32'h4455_6301``). The band fit gives
an error of -58.7 dB over the band, against -39.2 dB at four taps.

.. _farrow-table-6:

Branch coefficients for TAPS = 6 (18-bit signed, 16 fraction bits), as
printed by ``python3 model/gen_coeffs.py --report --taps 6``. Row k
multiplies ``mu**k`` and column t the sample t steps older than the newest.

.. list-table::
   :header-rows: 1

   * - k
     - t = 0
     - t = 1
     - t = 2
     - t = 3
     - t = 4
     - t = 5
   * - 0
     - 21
     - -5
     - -24
     - 65541
     - -25
     - 28
   * - 1
     - 3849
     - -20207
     - 65843
     - -15248
     - -39959
     - 5722
   * - 2
     - -1934
     - 305
     - 49835
     - -100291
     - 59682
     - -7597
   * - 3
     - -1913
     - 19910
     - -50146
     - 49979
     - -19698
     - 1868

The same eight tones per rate through the channel model give the figures
below. The self-test prints the largest resampler image at the worst tone.
The largest image over all eight tones, which at 61.44 Msps belongs to
another tone (18.43 MHz), sets the margin to the 70 dB image target.

.. list-table::
   :header-rows: 1

   * - channel rate
     - worst tone
     - tone SNR
     - largest resampler image at that tone
     - largest image over the eight tones
     - margin to the 70 dB image target
   * - 30.72 Msps
     - 11.98 MHz
     - 70.4 dB
     - -80.2 dBc at 31.85 MHz
     - -80.2 dBc
     - 10.2 dB under
   * - 61.44 Msps
     - 23.96 MHz
     - 70.6 dB
     - -77.5 dBc at 43.83 MHz
     - -76.2 dBc
     - 6.2 dB under
   * - 122.88 Msps
     - 43.01 MHz
     - 65.6 dB
     - -70.2 dBc at 62.87 MHz
     - -70.2 dBc
     - 0.2 dB under

Every rate meets the 60 dB bar, so ``duc_t6`` has no row in the pending list.
At 122.88 Msps the image of the 43.01 MHz tone lies only 0.2 dB under the
70 dB target of the half-band images.

The resampler is pipelined from the package, and the extra taps mostly add
rows to the branch trees. These grow from 14, 24, 24 and 21 nonzero digit
rows (branches 0 to 3) to 15, 32, 34 and 33, which takes branches 1 to 3
from seven to eight carry-save levels. A tree registers after its first five
levels and then after every four, so seven and eight levels both take two
cycles, and with the final adder every branch takes three cycles at both
TAPS values. The Horner steps start three cycles after ring stage 0 and take
two cycles each, as before, and the resampler takes 10 core cycles from ring
stage 0 to ``y_data`` at both TAPS values. The two extra taps therefore add
no cycle to the Farrow latency. We measured this in two ways:

- the resampler's unit testbench reads the latency from the RTL (10 cycles
  with either package) and checks every output of its six cases at that
  offset, with each level's package,
- a copy of the top-level testbench that prints the cycle of each channel's
  first live slot gave the same cycle on both levels for all 17 channel
  starts of the runs ``test=workload``, ``test=rates`` and ``test=mixed``.

The ``dac_frame`` offset does not move. Channel 0 is on the bus four cycles
after the strobe at both levels, which every run of the top-level testbench
checks. The output stage counts slots from ``y_chan``, and the reset value
of ``y_chan`` follows the resampler latency in the RTL, so a change of that
latency would not move the offset either.

Word lengths, rounding and saturation
-------------------------------------

Every sample that is written to 16-bit storage is rounded and saturated.
Inside a computation the model keeps full precision and truncates only where
the interface note says so.

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - written as
   * - guard bit
     - ``x >>> 1``, floor
     - 16-bit pass 0 input
   * - half-band output
     - ``sat16((acc + 65536) >>> 17)``, round half up
     - 16-bit delay line or Farrow FIFO
   * - Farrow branch sums
     - ``>>> 14``, floor, two fraction bits kept
     - internal
   * - Horner products
     - ``>>> 16``, floor
     - internal
   * - Farrow output
     - ``sat16((a + 2) >>> 2)``, round half up
     - 16-bit ``y_data``
   * - output stage
     - ``sat16((y * G + 4096) >>> 13)``, round half up
     - 16-bit ``dac_i``, ``dac_q``

The guard bit gives 6 dB of headroom inside the chain. The odd phase has a
peak gain of 2.24 (the sum of ``2 |g[k]|`` over 2^17), and a band-limited
full-scale signal rises between its samples, so the first pass would
otherwise saturate on ordinary signals. ``G = 16384`` restores the level at
the output. A sign-matched worst-case sequence can still saturate, and then
the result is the clamped value that the model gives. Note that the floor in
the guard bit leaves a mean offset of -0.25 of its LSB, which is -0.5 LSB at
the output with ``G = 16384``.

Half-band scheduling
--------------------

The engine runs one context (a channel and a pass) for a block of B = 8
evaluations and loads the next context's window during the last four cycles
of the running block. The final pass of each channel writes two samples per
evaluation into that channel's Farrow FIFO of depth D. The Farrow takes one
sample per wrap of the phase, which is ``N / M`` per output and one output
every four cycles, so each FIFO drains at

``r = 49152 / 53125 / 4 = 0.2313`` samples per cycle.

A final pass is eligible once its FIFO has room for 2B, counting samples in
flight. We show that its FIFO never runs empty if ``5B + 2L <= (D - 2B) / r``,
where L is the engine latency from an evaluation to its completed write. Let
the context become eligible at cycle t0 with its input ready. Then:

- Its FIFO holds D - 2B samples, counting those in flight, because the level
  falls by one sample at a time and the context turns eligible as soon as
  the room reaches 2B.
- A block is already running, with at most B cycles left, and the next block
  may already be chosen for the shadow window, another B cycles.
- The other three channels' final passes have the same rank. Round-robin
  serves each of them at most once before this one, 3B cycles, and no
  context of a lower rank can go ahead of an eligible final pass.
- The block therefore starts by t0 + 5B, and its first samples reach the
  FIFO L cycles later.
- Samples of the context's previous block may still be in the pipeline at t0.
  They are counted in the level but can arrive up to L cycles late, so we
  allow a second L.

The FIFO must therefore last 5B + 2L cycles on D - 2B samples.

.. list-table::
   :header-rows: 1

   * - D
     - (D - 2B) / r
     - largest L
   * - 32
     - 69.2 cycles
     - 14
   * - 40
     - 103.8 cycles
     - 31

The engine must have L <= 14 with a 32-sample FIFO. A deeper pipeline needs
the 40-sample FIFO, which allows L up to 31.

The engine as built has L = 5: pre-add, carry-save tree, carry split,
rounding and the output register. Its unit bench shows the first pair of a
block written 13 cycles after the block is chosen, of which 8 load the window
and start the first evaluation, and the last pair 20 cycles after. So
5B + 2L = 50 cycles against 69.2, and the Farrow FIFO stays at 32 samples.
``python3 model/hb_sched.py --latency 20 --depth 32``, which takes the whole
20 cycles as L, still shows no underrun (FIFO minimum 8, 9, 8, 8 at
4 x 30.72 Msps and 6, 8, 9, 8 at mixed rates). The bound assumes that the input
of the final pass is ready. The earlier passes of a channel rank below every
final pass, so this part is covered by the cycle model, not by the proof.

``python3 model/hb_sched.py`` runs the scheduler rules of the plan at the
worst-case load (four channels at 30.72 Msps, 0.81 evaluations per cycle)
and at mixed rates (one channel at 122.88 Msps with three at 30.72 Msps).
Lane words arrive in sample packets of up to eight payload words at the
lane rate, each channel starts at a 64-sample start level, and four start
patterns are run for 100,000 cycles each. It prints:

.. list-table::
   :header-rows: 1

   * - rates (Msps)
     - L
     - D
     - load
     - FIFO minimum, channels 0 to 3
     - underruns
     - longest final-pass wait
   * - 4 x 30.72
     - 14
     - 32
     - 0.810
     - 9, 8, 10, 7
     - 0
     - 32
   * - 4 x 30.72
     - 14
     - 40
     - 0.810
     - 13, 15, 15, 18
     - 0
     - 24
   * - 4 x 30.72
     - 18
     - 32
     - 0.810
     - 9, 8, 9, 7
     - 0
     - 25
   * - 4 x 30.72
     - 18
     - 40
     - 0.810
     - 15, 9, 14, 12
     - 0
     - 35
   * - 122.88 + 3 x 30.72
     - 14
     - 32
     - 0.723
     - 9, 8, 9, 8
     - 0
     - 24
   * - 122.88 + 3 x 30.72
     - 14
     - 40
     - 0.723
     - 18, 18, 15, 15
     - 0
     - 19
   * - 122.88 + 3 x 30.72
     - 18
     - 32
     - 0.723
     - 9, 8, 8, 8
     - 0
     - 35
   * - 122.88 + 3 x 30.72
     - 18
     - 40
     - 0.723
     - 14, 14, 13, 17
     - 0
     - 27

No run underflows, and the longest wait from eligibility to block start
stays under 5B = 40 cycles. The simulated traffic does not reach the worst
case of the proof, which is why L = 18 also runs clean at D = 32. The proof,
not the simulation, sets the limit. With a 16-sample FIFO the same model
underruns thousands of times in 20,000 cycles, which the self-test checks.

Transit to the resampler
------------------------

Each pass emits its input 12 samples late (``w[11]``), so a stored sample
x[m] leaves the last pass unchanged as filtered sample P(m + d), where P is
the channel's interpolation factor and d its delay in stored samples. The
passes work on blocks of 8 inputs, and each block of the last pass waits for
one row of the channel buffer, the row that completes a first-pass block.
For x[m] that row holds the K-th later sample, x[8 floor((m + d) / 8) + 7].

.. list-table::
   :header-rows: 1

   * - rate
     - passes
     - P
     - d
     - K
     - never reach the resampler after L stored samples
   * - 30.72 Msps
     - 3
     - 8
     - 21 (12 + 6 + 3)
     - 21 to 28
     - 21 + L mod 8
   * - 61.44 Msps
     - 2
     - 4
     - 18 (12 + 6)
     - 18 to 25
     - 18 + L mod 8
   * - 122.88 Msps
     - 1
     - 2
     - 12
     - 12 to 19
     - 12 + L mod 8

A block of the last pass also waits for room in its Farrow FIFO, and that
wait grows with the buffer level, so a sample's time from its own store has
no bound. A block that waits for room is written within 62 cycles of the
read that frees it (2 cycles to register the room, then 5B and 20 cycles
from the bound above), long before the resampler needs it. What the host
controls is the store of the completing row. We define the transit T of a
block as the time from that store, or from the channel reaching its start
level if that is later, to the block's last FIFO write, over blocks that did
not wait for room.

The proof above bounds the final pass only, and the earlier passes rank
below every final pass, so T was measured on the RTL.
``tests/probes/hb_transit_tb.sv`` runs the four channel buffers, the engine
and the resampler of ``duc`` with a link model and a host that sends each
word when it is due, in packets of 1 to 62 payload words, with jitter,
staggered starts and start levels from 0 to 512. It checks that every
pass-through copy equals its stored sample and is written after its
completing row. The 403 runs of ``tests/cases/hb_transit_sweep.args``
(runs/sample_transit.rst) gave:

.. list-table::
   :header-rows: 1

   * - load
     - channel
     - longest T
     - longest wait after the read that frees room
   * - 4 x 30.72 Msps (272 runs)
     - 30.72 Msps
     - 176 cycles
     - 58 cycles
   * - 122.88 + 3 x 30.72 Msps (115 runs)
     - 30.72 Msps
     - 157 cycles
     - 55 cycles
   * -
     - 122.88 Msps
     - 66 cycles
     - 55 cycles
   * - 61.44 + 3 x 30.72 Msps (16 runs)
     - 30.72 Msps
     - 151 cycles
     - 52 cycles
   * -
     - 61.44 Msps
     - 108 cycles
     - 53 cycles

The Farrow samples the FIFO head one cycle before it takes it, so a block
is in time if its completing row is stored T + 2 cycles before the
resampler reads the first sample that the block brings. Every underrun in
these runs came after a row stored later than that, 159 cycles ahead of its
read at most. T is the longest transit seen, not a bound.

The engine load grows with N/M, since the resampler then takes more
filtered samples per output. At 4 x 30.72 Msps it is 0.81 at N/M =
49152/53125 and approaches 0.875 as N/M approaches 1. The final-pass bound
holds for any N < M, because r stays below 1/4 and (D - 2B) / r stays above
64 cycles, more than 5B + 2L = 50. The 48 runs of
``tests/cases/hb_transit_ratio.args``, with N from 49152 to 53124 at
M = 53125 and the host at the matching rate, had no underrun with a
first-pass block in the buffer, and the buffer never fell below 16 samples
while the resampler read. The earlier passes are covered by these runs, not
by the proof.

Elastic buffer depth
--------------------

Each lane's elastic buffer holds 16 words. The lane clocks are locked in
frequency, so the level does not drift, and the depth only has to cover
skew and the time that each pointer takes to cross. The early lane holds at
most the words in the table, as seen from the lane side.

.. list-table::
   :header-rows: 1

   * - cause
     - words
     - arithmetic
   * - skew against the latest lane
     - 8
     - limit of the interface note
   * - latest lane's word not yet visible to the core
     - 1
     - three core stages and ``head_q``, 4 x 941 = 3765 ps, under one lane
       cycle of 5120 ps
   * - popped words still counted by the lane side
     - 3
     - two lane stages, 2 x 5120 ps after the pop, and the full check at the
       next lane edge
   * - total
     - 12
     - 8 + 1 + 3

We round up to 16, the next power of two that Gray pointers allow, which
leaves 4 words for the pops that wait on all four heads. The core drops alignment at 14 words, because
a correctly skewed lane never shows more than 10 words as seen from the core
(8 + 1 plus one word between pops).

Synchronizer MTBF
-----------------

We use ``MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)``. The values of tau
and T0 are assumptions for an ASAP7 flop at SS (0.63 V), not figures of the
PDK, since the kit has no metastability data: ``tau = 25 ps``,
``T0 = 100 ps``, and 100 ps of clock-to-output plus setup per stage. Each bit
is taken to change at the full lane rate, 195.3125 MHz.

.. list-table::
   :header-rows: 1

   * - crossing
     - stages
     - t_r
     - MTBF per bit
   * - lane to core, 1.0625 GHz
     - 3
     - 1682 ps
     - 2.6e14 years
   * - lane to core, 1.0625 GHz
     - 2
     - 841 ps
     - 0.63 years
   * - core to lane, 195.3125 MHz
     - 2
     - 5020 ps
     - 1.3e73 years

Each lane brings seven bits into the core (five Gray bits, the reset flag
and the clock toggle), so a chip with four blocks has 112 such bits. Two
stages at the core clock would give the chip an MTBF of about two days,
so the core side keeps three stages. Two stages in the lane domain leave a
margin that no plausible tau erodes.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, so
clock insertion delay is not part of them. The time inside the block is the
period less the external delay and the setup uncertainty. A port register
whose clock arrives away from the mean loses that distance too. The sign-off
clocks check holds every register on a port path within 5% of the period of
the mean (47.1 ps on ``core_clk``, 256 ps on the lane clocks), and the last
column takes that bar off. The release 1.4 runs measured at most 34.8 ps on
``duc`` and 31.4 ps on ``duc_t6`` for ``core_clk`` (``func`` at SS) and at
most 6.6 ps for a lane clock, so the blocks as built keep between 12 and 16 ps more than
the last column on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - interface
     - period
     - external delay
     - uncertainty
     - inside the block
     - with the checked spread
   * - converter bus, ``dac_*`` out and ``dac_frame`` in
     - 941.2 ps
     - 612 ps
     - 28 ps
     - 301.2 ps
     - 254.1 ps
   * - read-back, ``rb_*`` in and out
     - 941.2 ps
     - 424 ps
     - 28 ps
     - 489.2 ps
     - 442.1 ps
   * - lane inputs
     - 5120 ps
     - 2000 ps
     - 150 ps
     - 2970 ps
     - 2714 ps

The 329 ps of the converter bus in the requirements is the period less the
output delay, before uncertainty. Either figure holds a flop, a port buffer
and a short wire, so the ``dac_*`` registers and the ``dac_frame`` capture
flop are placed at the east edge next to their pins.
