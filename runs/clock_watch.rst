Release 1.7: a test of the lane clock watch
============================================

Release 1.7 adds a bench event that the lane clock watch of
``rtl/lane_rx.sv`` must pass. The RTL, the constraints and the flow are
those of release 1.6, so both levels' layouts are release 1.6's.

The fault
---------

A one-line fault on line 194 of ``rtl/lane_rx.sv``, seen at the ports of
``duc``, passed every test of ``make ci`` at 272413c:

.. code-block:: text

   old: end else if (!idle_count_q[4]) begin
   new: end else if (!(!idle_count_q[4])) begin

With it the idle counter stops at 0 after any change of the synchronized
toggle, so ``clock_alive`` never falls once the lane clock has run, and a
stopped lane clock no longer drops alignment by itself (the interface
note, section Alignment: a lane clock that has not toggled for 16 core
cycles). The earlier bench events that stop a lane clock also set up
another drop condition: in ``lane_stop_event`` of ``test=lane_faults`` the
clock stops for 40 lane cycles and more, the lane loses the words of its
stopped cycles and the other lanes reach 14 words, and in the events of
``test=lane_stop_reset`` the lane is reset while its clock is stopped. The
link stays idle until the hunt marker, so a drop a few cycles later leaves
the same outputs.

The test
--------

``test=lane_faults`` now ends with a short stop. The lane with the
smallest link delay stops its clock for 5 lane cycles, early in a frame,
and its PCS holds its words meanwhile: the bench presents each later word
of that lane 5 lane cycles later and loses none (``lane_pause_from`` and
``lane_pause_to`` in ``lane_falling``). The lane then trails the others
by at most 5 lane cycles more than its link delay, within the 8 lane
cycles of the interface note, and no lane nears 14 words, so no condition
but the stopped clock can drop alignment. The lane clock shows no rising
edge for 6 lane periods, about 33 core cycles.

The event expects one loss of alignment: the channels must stop producing
within 300 core cycles, as after every other link disruption, and the first
packet after the verify marker reads ``ALIGN_LOSS_COUNT``, which must be
one more than before the stop. The next frame marker is the hunt marker,
and the bench fails its own plan if that marker reaches any lane less
than 12 lane cycles after the restart.

The event changes no earlier part of any run. Signoff's design check
allows at most 12 bench runs, so it is not a run of its own.

Runs
----

``bash tests/bench.sh`` with the new bench at both levels, in
``build/bench_i33`` (the commit of the bench change):

.. code-block:: text

   short stop: lane 3 clock stopped at lane cycle 2722 for 5 lane cycles, words held, hunt marker 2688
   PASS  test=lane_faults,seed=6         0.4 s  17us
   bench: 12 of 12 runs pass

``duc_t6`` printed the same line and passed 12 of 12.

With the fault applied to a copy of the sources, both levels fail the run
at the short stop; the first lines of ``duc``'s log:

.. code-block:: text

   short stop: lane 3 clock stopped at lane cycle 2722 for 5 lane cycles, words held, hunt marker 2688
   BENCH FAIL at 14253.169 ns: channel 0 still produces after its restart was due
   BENCH FAIL at 14253.169 ns: channel 1 still produces after its restart was due
   FAIL  test=lane_faults,seed=6         0.5 s  14us

``duc_t6`` failed at the same time with the same lines. Seeds 1 to 20 of
``test=lane_faults`` on ``duc`` passed 20 of 20 on the RTL and failed 20
of 20 with the fault, each at its short stop with the same message.

Release runs
------------

At the release commit 15c0457 both levels gave ``SIGNOFF PASS`` with
``--release``, 32 passed each, ``bench`` 19 of 19 and ``gatesim`` 24 of 24
with the short stop on the RTL and on the final netlist, and every figure
equal to release 1.6's (runs/signoff.rst, section Release 1.7 runs).
Signoff's ``mutants`` check caught 29 of 30 on each level and left the
two survivors of release 1.6; the fault of this record is not among its
draws, which hold two other mutants of ``rtl/lane_rx.sv`` (lines 209 and
235), both caught.

Not checked
-----------

- The event checks that a stop of 5 lane cycles drops alignment. No run
  checks that a stop shorter than 16 core cycles keeps it, so a watch with
  a shorter limit would pass.
- The event does not check ``DROPPED_WORDS`` after the short stop, nor the
  6-core-cycle bound from the restart to the end of the drop condition.
- The fault was run on the RTL only. The new event ran on the final
  netlists only without it, in signoff's gatesim check of the release
  runs.
