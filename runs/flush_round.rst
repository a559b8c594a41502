Release 1.6 round: lanes that come back apart
=============================================

Release 1.6 mends the flush of the lane aligner on both levels. The change
is patched into each level's released layout by the ECO round of release
1.4, which now carries both the converter bus data reset and the aligner
change, in ``build/duc_eco/`` and ``build/duc_t6_eco/``.

Cause
-----

A lane that is down during a flush is marked fresh, and the flush pops only
lanes without the mark, so that the first word of a lane that comes back,
which can be the hunt marker, reaches the hunt. When two lanes go down
together and come back apart, the first one to come back fills while the
flush waits for the other. At 14 words its overflow keeps the drop
condition, nothing pops it, and the aligner stays in flush after the last
lane is up, until a core reset. The link probe hung it from 13 lane cycles
apart in operation and 16 at power-up (runs/link_probe.rst).

The change
----------

``rtl/lane_align.sv`` clears a lane's fresh mark when the lane is up and at
the overflow level. The flush then pops it like the lanes that stayed up,
and ends once every lane is up and the popped lanes are empty. The words
that it pops are counted in ``DROPPED_WORDS`` like every other flush pop.

``rtl/lane_align_start.sv`` keeps the released aligner, and
``designs/duc_start.json`` and ``designs/duc_t6_start.json`` list it, so
that the start stages rebuild the released layouts. The start syntheses
equal those of releases 1.3 to 1.5 byte for byte (``1_synth.v`` SHA-256
``fcfcd96707ecf9d7`` for ``duc`` and ``09a365e2883bff57`` for
``duc_t6``), so no later start stage ran again.

Failing bench runs
------------------

``test=lane_reset`` now ends with four events in which two lanes go down
together by their resets amid traffic on all four channels, the first comes
back after 20 to 200 core cycles and the other 20 to 60 lane cycles later.
``test=lane_stop_reset`` ends with four more in which the later lane's
clock is stopped instead. One event of each run is forced to each end of
the range, and the lane pair changes from event to event. The link sends
idle words from the loss until 24 lane cycles after the later lane is up,
then frames, and the first packet after the verify marker carries a
``CH_GAIN`` write and three reads. Each response must come within 44 core
cycles of the last lane word of its read, twice the interface figures, and
the channels must produce again with the new gain.

On the released aligner (``designs/duc_start.json``) both runs fail at
their first new event, and the block answers no read after it:

.. code-block:: text

   lanes apart: lane 0 reset for 173 core cycles, lane 1 reset, up 20.47 lane cycles later, hunt marker 3072 24.53 lane cycles after that
   BENCH FAIL at 16656.933 ns: no response to read tag 24 in link word 3138 within 44 core cycles of its last lane word, so the block did not take frame 49 after hunt marker 3072
   FAIL  test=lane_reset,seed=5          0.6 s  17us

   lanes apart: lane 0 reset for 45 core cycles, lane 1 clock stopped, up 59.50 lane cycles later, hunt marker 7488 24.82 lane cycles after that
   BENCH FAIL at 39973.627 ns: no response to read tag 59 in link word 7554 within 44 core cycles of its last lane word, so the block did not take frame 118 after hunt marker 7488
   FAIL  test=lane_stop_reset,seed=10    1.3 s  40us

``duc_t6``'s released function fails at the same events with the same
lines, besides the ``ID`` check of release 1.2's package.

On the mended RTL both levels pass 12 of 12 runs. The events were first
written as two runs of their own. A 20-seed sweep of each passed 40 of 40
on the mended ``duc`` and failed 40 of 40 on the released one, but
signoff's design check allows twelve runs, so the events moved into the two
existing runs, which are unchanged up to them.

Link probe after the change
---------------------------

``tests/probes/run_link_probe.sh`` with ``tworeset`` and ``twostop``
(lanes 1 and 2 down together, lane 2 back after 4 lane cycles and lane 1
after a) and ``stagger`` (power-up, lane 1 released at lane cycle a), 8
draws of the clock phases each. The flush end is counted from lane 1's
first kept word (its third edge after a reset, its first after a stopped
clock):

.. list-table::
   :header-rows: 1

   * - case
     - a
     - acquired
     - first flush ends after the kept word
     - lane 2 popped after 14 words
   * - ``tworeset``
     - 8, 16
     - 16 of 16
     - 6 to 8 core cycles
     - 0 of 16
   * -
     - 17, 18
     - 16 of 16
     - 6 to 23
     - 14 of 16
   * -
     - 24, 40, 64
     - 24 of 24
     - 6 to 8
     - 24 of 24
   * - ``twostop``
     - 8, 16, 17, 18
     - 32 of 32
     - 10 to 26
     - 0 of 32
   * -
     - 24, 40, 64
     - 24 of 24
     - 10 to 11
     - 24 of 24
   * - ``stagger``
     - 18, 19, 20, 24, 40
     - 40 of 40
     -
     -

Before the change ``tworeset`` acquired in 0 of 12 draws at a = 18 and 24,
and ``stagger`` in 0 of 12 at 20 and 24 (runs/link_probe.rst). Lane 1 was
seen up 5 core cycles after its kept word in every draw, so the flush ended
at most 21 core cycles after the last lane was seen up. ``DROPPED_WORDS``
moved by exactly the flush pops and hunt discards that the probe counted,
in all 112 draws of ``tworeset`` and ``twostop``.

At a = 16 to 18 the later lane sometimes kept a frame marker whose copies
on the other lanes the flush had popped. It waited in the hunt until its
lane reached 14 words and was flushed, and the block acquired one frame
later (edge 1,756 instead of 1,406) after a second flush. The interface
note gives this case with the false marker in the hunt.

Round
-----

The rounds ran in the release clones, at 8 threads, from the start stages
of release 1.4 (built at 625125b), with ``make LEVEL=... handoff`` at
4131f78. The comparison found the 32 data registers of release 1.4 and the
four ``u_align.fresh_q`` registers changed (and ``u_regs.push_data_q[13]``
on ``duc_t6``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc``
     - ``duc_t6``
   * - unproven signals, changed registers
     - 36 of 105,140, 36
     - 37 of 113,664, 37
   * - patch cells, gates swept
     - 299, 201 (release 1.4: 258, 195)
     - 395, 218 (350, 213)
   * - hold buffers in ``func``, in ``shift``
     - 0, 0
     - 267, 11
   * - spare cells
     - none
     - 920 in 40 clusters
   * - nets given up and routed again
     - 515
     - 1,388
   * - router violations left
     - 0 after 1 try
     - 0 after 1 try
   * - comparison, patch stage
     - 241 s, 1,162 s (21.6 GB)
     - 275 s, 1,270 s (22.5 GB)
   * - cells after the final stage
     - 90,104
     - 95,609
   * - setup at SS, hold at FF (final stage)
     - +28.4 ps, +7.2 ps
     - +27.1 ps, +11.1 ps

Each round took 39 and 42 minutes to the hand-off, side by side. The swept
gates of the aligner cones are six on ``duc`` and five on ``duc_t6``, now
named under ``[frozen]`` except, which ``flow/frozen_except.py`` prints
from the patch record. Both LEF abstracts came out byte-equal to release
1.5's, and the Liberty models moved by at most 4.6 ps (doc/integration.rst,
section Release 1.6).

``signoff run --only logic,timing,rebuilt,record,placement,routing,power,ir``
at 7a7f691 on both rounds passed 20 of 20 checks, ``frozen`` (7 of 7) and
``equiv`` (6 of 6) among them.

Planted faults on the new rounds
--------------------------------

The first whole release runs at 77c5c20 failed the faults check on two
faults of each level: ``clock_leaf_slowed`` and ``gray_bit_delayed`` were
caught, but their ``says`` strings held the figures of the release 1.4
rounds. The same damage scripts, run on the databases of these rounds with
the own checks, printed:

.. list-table::
   :header-rows: 1

   * - fault
     - level
     - release 1.4 rounds
     - these rounds
   * - ``clock_leaf_slowed``
     - ``duc``
     - skew 159.9 ps
     - skew 160.4 ps
   * - ``gray_bit_delayed``
     - ``duc``
     - delay 1085.7 ps
     - delay 1085.8 ps
   * - ``clock_leaf_slowed``
     - ``duc_t6``
     - skew 167.8 ps
     - skew 168.2 ps
   * - ``gray_bit_delayed``
     - ``duc_t6``
     - delay 1088.5 ps
     - delay 1088.4 ps

The ``says`` strings in ``signoff/duc.toml`` and ``signoff/duc_t6.toml``
now hold these figures. The patch moves cells and wires near the damaged
leaf and the Gray bit's route, which is a likely cause of the small moves;
it was not traced.

Release runs
------------

At 1d99f21, from an empty ``build/`` on a new machine, ``make LEVEL=...
signoff SIGNOFF_ARGS="--release -j 7"`` rebuilt the starts and these
rounds with the figures of the table above, and gave ``SIGNOFF PASS duc:
32 passed; not applicable: antenna, levels`` and the same for ``duc_t6``,
with faults 10 of 10 caught and every own check passed (runs/signoff.rst,
section Release 1.6 runs). The bench runs ``test=lane_reset`` and
``test=lane_stop_reset`` passed there in RTL and in the gate-level
simulations of the round's synthesized netlist and of the final patched
netlist (gatesim 24 of 24).

Not checked
-----------

- The bench does not check ``DROPPED_WORDS`` after the events, the 24-cycle
  bound of the flush, or the marker that the later lane keeps. The probe
  measured them, and no check runs the probe.
- Two lane clocks that both stop and restart apart were not run, in the
  bench or the probe.
- ``duc_t6`` was not run in the probe. Its aligner is the same RTL.
