Tone SNR of the channel model at TAPS = 4
==========================================

The self-test measured a complex tone at 0.39 of the channel rate through
the bit-accurate channel model and held it to 60 dB::

   MISS tone at 11.98 MHz, rate 0: SNR 59.1 dB
   MISS tone at 23.96 MHz, rate 1: SNR 49.7 dB
   MISS tone at 47.92 MHz, rate 2: SNR 53.1 dB

The 61.44 Msps figure was the worst, although its tone sits at half the
resampler input frequency of the 122.88 Msps tone. All runs below are model
runs in Python with the package coefficients unless a row says otherwise.
Nothing in ``rtl/`` was changed or regenerated.

Cause
-----

We followed the tone pass by pass with the model's own functions and fitted
it at every stage. The passes keep the tone clean, and the Farrow sets the
figure:

.. list-table::
   :header-rows: 1

   * - stage
     - 30.72 Msps
     - 61.44 Msps
     - 122.88 Msps
   * - input after the guard bit
     - 83.0 dB
     - 83.0 dB
     - 83.0 dB
   * - half-band pass 1
     - 75.1 dB
     - 75.1 dB
     - 75.1 dB
   * - half-band pass 2
     - 72.2 dB
     - 72.2 dB
     -
   * - half-band pass 3
     - 71.7 dB
     -
     -
   * - Farrow
     - 59.1 dB
     - 49.7 dB
     - 53.1 dB
   * - output stage
     - 59.1 dB
     - 49.7 dB
     - 53.1 dB

After the Farrow the largest lines of a Kaiser-windowed spectrum are its
first images, at f - 245.76 + 265.625 MHz and f + 245.76 - 265.625 MHz. At
61.44 Msps they are -51.6 dBc at 43.76 MHz and -56.2 dBc at 4.15 MHz, and
the half-band images stay near -76 dBc. The image levels that the branch
coefficients predict (the Fourier terms over mu of the Farrow error) agree
within 0.4 dB, so the model and the coefficients tell the same story.

The measurement is sound. The SNR does not move by more than 0.05 dB with
600, 1200 or 2400 input samples, with a third or a half discarded, with the
tone frequency refined by a search, or when measured instead from a
Kaiser-windowed FFT with the tone bins counted as signal. The input tone is
coherent over 600 samples (234 cycles), and the output fit does not rely on
coherence. The resampler images are real output errors in the 265.625 Msps
band, so they count as noise, as they did when the six-tap design met the
bar.

The ordering of the rates comes from where the tones fall on the image
response. The band fit holds the whole error over 0 to 0.2 of 245.76 Msps
to an equal ripple, so the image level does not fall with frequency over
most of the band. It lies on a plateau of -48 to -50 dBc from 25 to 37 MHz
and has a notch near 45 MHz. The 0.39 tone of 61.44 Msps (23.96 MHz) sits
on the plateau. The 0.39 tone of 122.88 Msps (47.92 MHz) lands next to the
notch, where its k = +1 image is at -93 dBc, so that rate's figure was 5 dB
better than its worst tone.

Fix
---

The fault was in the measurement: one tone per rate can fall on a notch and
miss the worst case. ``tests/model_selftest.py`` now runs eight tones per
rate, from 0.05 to 0.39 of the channel rate, takes the worst, and prints the
largest resampler image at that tone from a joint fit of the tone and its
images. The 60 dB bar is unchanged. No coefficient or RTL change is
proposed. After the change::

   MISS tones to 11.98 MHz, rate 0: worst SNR 59.1 dB at 11.98 MHz, resampler image -60.9 dBc at 31.85 MHz
   MISS tones to 23.96 MHz, rate 1: worst SNR 49.7 dB at 23.96 MHz, resampler image -51.3 dBc at 43.83 MHz
   MISS tones to 47.92 MHz, rate 2: worst SNR 47.9 dB at 30.72 MHz, resampler image -49.4 dBc at 50.59 MHz
   0 failed, 3 listed misses

Without ``--pending`` the same three rows print FAIL and the self-test
exits with status 1. With a six-tap package written by the generator into
the build folder the three rows pass (70.4, 70.6 and 65.6 dB), so the sweep
does not fail a design that met the old bar.

.. list-table::
   :header-rows: 1

   * - channel rate
     - tone SNR before (0.39 tone)
     - tone SNR after (worst of eight tones)
     - largest resampler image before
     - largest resampler image after
     - against the 70 dB image target
   * - 30.72 Msps
     - 59.1 dB
     - 59.1 dB at 11.98 MHz
     - -60.9 dBc
     - -60.9 dBc
     - 9.1 dB over
   * - 61.44 Msps
     - 49.7 dB
     - 49.7 dB at 23.96 MHz
     - -51.3 dBc
     - -51.3 dBc
     - 18.7 dB over
   * - 122.88 Msps
     - 53.1 dB
     - 47.9 dB at 30.72 MHz
     - -53.7 dBc
     - -49.4 dBc
     - 20.6 dB over

The half-band stopband of 70 dB is 25 dB under the 45 dB ACLR. The
resampler's images miss that target at every rate and leave 15.9, 6.3 and
4.4 dB under the ACLR itself.

Attempts at TAPS = 4
--------------------

Worst of the eight tones per rate, at 30.72, 61.44 and 122.88 Msps, unless
a row names the 0.39 tones:

.. list-table::
   :header-rows: 1

   * - attempt
     - tone SNR
     - result
   * - measurement: window, length, discard, frequency refinement, FFT
     - 59.1, 49.7, 53.1 dB at the 0.39 tones in every variant
     - no fault in the arithmetic, and the tone placement fault is fixed
       above, which makes the 122.88 Msps figure 47.9 dB
   * - coefficients fitted to the part of the error that varies with mu,
       fixed response weighted by 0.3, minimax over 0 to 0.2
     - 58.6, 51.4, 50.0 dB
     - best minimum found, 10 dB short, with an error over the band of
       -38.9 dB against -39.2 dB
   * - coefficients fitted over the band that 30.72 and 61.44 Msps use,
       0 to 0.1, and cubic Lagrange
     - 69.8, 71.0, 37.7 dB and 71.3, 59.8, 35.9 dB at the 0.39 tones
     - the low rates pass, 122.88 Msps collapses
   * - word lengths: floating-point chain with the same coefficients, and
       with unquantized branches and input
     - 59.2, 49.7, 53.1 dB at the 0.39 tones
     - the integer datapath costs at most 0.1 dB

The second attempt would change every Farrow coefficient. Its branches
have 91 nonzero NAF digits against 83 in the package, so the constant
branch trees of the RTL would grow, and the package, the Farrow table of
the signal processing notes and the bench's reference (which reads the
package) would all move with it. It gains 1.7 dB at 61.44 Msps and 2.1 dB
at 122.88 Msps, loses 0.5 dB at 30.72 Msps and does not reach the bar, so it
is not proposed.

Six taps
--------

The six-tap level ``duc_t6`` carries its own package in the tree. We ran the
self-test on it with the same eight tones per rate (``make LEVEL=duc_t6
check-model``, which runs ``tests/model_selftest.py --level duc_t6``)::

   PASS tones to 11.98 MHz, rate 0: worst SNR 70.4 dB at 11.98 MHz, resampler image -80.2 dBc at 31.85 MHz
   PASS tones to 23.96 MHz, rate 1: worst SNR 70.6 dB at 23.96 MHz, resampler image -77.5 dBc at 43.83 MHz
   PASS tones to 47.92 MHz, rate 2: worst SNR 65.6 dB at 43.01 MHz, resampler image -70.2 dBc at 62.87 MHz

Its first run failed one row, ``FAIL Farrow table in dsp.rst (TAPS = 6): no
table under .. _farrow-table-6:``, because the signal processing notes had
only the four-tap table. With the six-tap table added the run gave ``0
failed, 0 listed misses``, and ``duc_t6`` has no row in the pending list.
The four-tap run of ``duc`` is unchanged and still gives three listed
misses under ``model_tone_snr``.

The figures of both levels, worst of the eight tones, with the largest
resampler image at the worst tone and over all eight tones:

.. list-table::
   :header-rows: 1

   * - channel rate
     - TAPS
     - worst tone
     - tone SNR
     - image at the worst tone
     - largest image, eight tones
   * - 30.72 Msps
     - 4
     - 11.98 MHz
     - 59.1 dB
     - -60.9 dBc at 31.85 MHz
     - -60.9 dBc
   * - 30.72 Msps
     - 6
     - 11.98 MHz
     - 70.4 dB
     - -80.2 dBc at 31.85 MHz
     - -80.2 dBc
   * - 61.44 Msps
     - 4
     - 23.96 MHz
     - 49.7 dB
     - -51.3 dBc at 43.83 MHz
     - -51.3 dBc
   * - 61.44 Msps
     - 6
     - 23.96 MHz
     - 70.6 dB
     - -77.5 dBc at 43.83 MHz
     - -76.2 dBc (18.43 MHz tone)
   * - 122.88 Msps
     - 4
     - 30.72 MHz
     - 47.9 dB
     - -49.4 dBc at 50.59 MHz
     - -49.4 dBc
   * - 122.88 Msps
     - 6
     - 43.01 MHz
     - 65.6 dB
     - -70.2 dBc at 62.87 MHz
     - -70.2 dBc

Six taps gain 11.3, 20.9 and 17.7 dB of worst tone SNR. The images fall by
19 to 26 dB at the worst tones of 30.72 and 61.44 Msps. At 122.88 Msps the
worst tone moves from 30.72 to 43.01 MHz and the largest image falls by
20.8 dB. Only that image comes near the 70 dB target, 0.2 dB under it.

Not run
-------

- No modulated carrier was run through the model, so the share of the ACLR
  that the resampler images take is not measured, only the tone image
  levels above.
- The testbench, the unit benches and synthesis were not run for the
  four-tap study, because no RTL or coefficient changed. The six-tap
  figures are model figures. The testbench passed all its runs on
  ``duc_t6``, where its reference reads the six-tap package, and no
  synthesis of ``duc_t6`` was run for this record.
- Negative tone frequencies were not run. The branches are real, so a tone
  at -f gives the images of +f with k and -k exchanged.
- Per-rate coefficient banks were not studied beyond the two fits above.
  They would need a second set of constant branch trees in the resampler.
