Sample transit to the resampler
===============================

The interface note lets a host tell an underrun that its own late input
caused from a fault, which needs the time that a stored sample takes to
reach the resampler input. The scheduling proof bounds the final pass only,
so we measured the whole path on the RTL of release 1.4.

``tests/probes/hb_transit_tb.sv`` wires the four ``chan_buffer`` instances,
``hb_engine`` and ``farrow`` (FIFO depth 32) as ``duc`` does. A link model
gives a link word every 136/25 core cycles in frames of 64, and a host model
sends each payload word when the resampler's consumption makes it due, in
packets of up to 62 words, with jitter, staggered channel starts and a stop
time. An underrun holds the channel out of running for 16 cycles as
``config_regs`` does. The probe checks that every pass-through copy in a
Farrow FIFO equals its stored sample shifted right by one, and that no FIFO
sample is written before its completing row is stored or its room exists.

.. code-block:: text

   tests/probes/run_hb_transit.sh [+rates=0000 +start=64 +packet=8 ...]
   tests/probes/sweep_hb_transit.sh tests/cases/hb_transit_sweep.args
   tests/probes/sweep_hb_transit.sh tests/cases/hb_transit_ratio.args

Samples that never arrive
-------------------------

With every channel stopped after L stored samples, the count of samples
that never reach the FIFO is exactly d + L mod 8:

.. code-block:: text

   +rates=0000 +start=64 +stop=10000 +packet=1 +threshold=1 +stagger=35 +cycles=15000 +verbose=1
   underrun cycle 12123 channel 3: 284 stored, 259 copies written, 25 not reached (4 in the buffer), FIFO read 2240, its row 71 not stored
   underrun cycle 12208 channel 0: 288 stored, 267 copies written, 21 not reached (0 in the buffer), FIFO read 2304, its row 73 not stored

At most one row of four samples waits in the buffer. The rest sit in the
filter histories. At 61.44 and 122.88 Msps the runs gave 18 or 22 and 12 or
16. At an underrun amid traffic more samples can be on their way: up to 129
at 4 x 30.72 Msps with bursts of 32 words, and 28 or 29 was the usual count
with one word per packet from a start level of 0.

Transit
-------

``tests/cases/hb_transit_sweep.args`` holds 403 runs of up to 200,000
cycles: 272 at 4 x 30.72 Msps, 115 at 122.88 + 3 x 30.72 and 16 at 61.44 +
3 x 30.72, with start levels 0, 64, 256 and 512. Every run passed its checks.

.. list-table::
   :header-rows: 1

   * - load
     - channel
     - longest transit
     - longest wait after the read that frees room
     - longest lead of a row missing at an underrun
   * - 4 x 30.72
     - 30.72
     - 176
     - 58
     - 159
   * - 122.88 + 3 x 30.72
     - 30.72
     - 157
     - 55
     - 118
   * -
     - 122.88
     - 66
     - 55
     - 42
   * - 61.44 + 3 x 30.72
     - 30.72
     - 151
     - 52
     - 117
   * -
     - 61.44
     - 108
     - 53
     - 89

Figures are core cycles. The 176 came at a start, with three channels
reaching their start level together:

.. code-block:: text

   +rates=0000 +start=64 +low_mask=1 +stagger=0 +packet=1 +threshold=1 +cycles=200000
   channel 3 input class: 2 blocks, usable to write 176 (FIFO sample 30 at cycle 2393), waited for 0 blocks -1, copy -1

Each missing row at an underrun had been stored less than the channel's
longest transit ahead of its read, so no underrun in these runs broke the
rule of the interface note. Every room wait stayed within the 62 cycles
that the final-pass proof gives. Channels whose host sent one word when due
from a start level of 0 underran repeatedly (up to 451 times in a run at
61.44 Msps); from a start level of 64 none did.

Ratios up to 1
--------------

``tests/cases/hb_transit_ratio.args`` runs N = 49152, 50000, 51000, 52000,
53000 and 53124 at M = 53125, at 4 x 30.72 and 122.88 + 3 x 30.72 Msps,
start levels 64 and 256, with the host at the matching rate. Its 48 runs
had no underrun with a first-pass block in the buffer (``+strict=1`` makes
that an error). The lowest buffer level while the resampler read was 16
samples, and the longest transit 170 cycles.

Self-checks
-----------

Moving the expected copy index by one (``+offset=1``) gives 1,960 errors,
and moving the completing row by one block (``+block_shift=1``) 16,318. A
build with a 16-sample Farrow FIFO (``FIFO_DEPTH=16``) fails the ratio
run ``+rates=0000 +start=256 +step=53124 +packet=8 +threshold=8 +stagger=35
+cycles=200000 +strict=1`` with 89 errors, the first
``ERROR cycle 8340: channel 0 ran empty with 240 samples in its buffer``.
``tests/probes/transit_summary.py`` fails on a log with a channel line
missing and on an empty folder.

Not checked
-----------

- The transit figures are the longest seen, not a bound. An argued bound
  from the ranking rules, with every channel starting the window with an
  empty FIFO, came to about 1,480 cycles and was not written out in full.
- The probe leaves out the lanes, the parser and ``config_regs``, and adds
  nothing for the lane-to-buffer latency. ``duc_t6`` was not run; its
  engine and buffers are those of ``duc``.
- N/M of 1 or more was not run.
