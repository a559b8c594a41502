CI time
=======

``make ci`` took 32 min 56 s in a fresh clone at commit 4b95ccd, against
the aim of 20 minutes. Every part ran after the one before it, although the
function checks need only the sources, and the two check_place runs, the
early run and the floorplan check need only the placed database. The
placement reports also ran, and they judge nothing.

Fix
---

``make ci`` now calls make again with ``-j 5 --output-sync=target``, so the
parts run side by side and the output of each arrives in one piece:

- the function checks, the model self-test, and the latency and X checks run
  beside synthesis, floorplan and placement;
- ``3_place.checked`` starts ``check_place`` in ``func`` and ``shift``
  together, and still removes ``3_place.odb`` and fails when either mode
  fails;
- the early run and the floorplan check start on ``3_place.odb`` beside the
  two check_place runs;
- the placement reports are left to ``make place``.

Each check writes its log to ``build/ci/`` and prints its last 12 lines, or
the whole log when it fails. A failing part fails ``make ci`` once the parts
already running have ended. The flow stages keep their 8 threads, and the
signoff runs are given 10 cores (function) and 6 (early), so that the parts
running at one time stay near the machine's 15 cores.

Timing
------

We ran ``.ci/run`` under ``time`` in a fresh clone at commit 71e7ff9 with
the new Makefile copied in, an empty ``build/`` and an empty ``HOME``
(``env -i`` with ``PATH`` and ``FLOW_HOME`` only)::

   PASS  mutants      2 of 2 items passed, 226 s
   check_place func: all passed
   check_place shift: all passed
   PASS  sdc          26 of 26 items passed, 205 s
   floorplan check: all passed

   real	16m27.054s

Every check passed with the same verdicts and figures as before. Times
come from the file dates in each clone's ``build/``.

.. list-table::
   :header-rows: 1

   * - part
     - before, 4b95ccd
     - after, 71e7ff9 with the change
     - after, 2a27910, quiet machine
   * - function checks
     - 3:19
     - 3:46, beside synthesis
     - 2:50, beside synthesis
   * - model self-test
     - 0:37 with the latency and X checks
     - 0:13, beside synthesis
     - 0:07, beside synthesis
   * - latency and X checks
     - (above)
     - 0:23, beside synthesis
     - 0:15, beside synthesis
   * - synthesis
     - 3:01
     - 2:34
     - 1:45
   * - floorplan
     - 0:23
     - 0:14
     - 0:13
   * - global placement
     - 13:53
     - 9:20
     - 8:09
   * - rest of placement
     - 1:20
     - 0:53
     - 0:52
   * - check_place, func and shift
     - 5:14, one after the other
     - 1:50, side by side
     - 1:43, side by side
   * - placement reports
     - 0:55
     - not run
     - not run
   * - early run
     - 3:56
     - 3:26, beside check_place
     - 3:15, beside check_place
   * - floorplan check
     - 0:17
     - 0:16, beside check_place
     - 0:14, beside check_place
   * - total
     - 32:56
     - 16:27
     - 14:15

The longest chain is synthesis, floorplan, placement and the early run
(2:34, 0:14, 10:13 and 3:26). The place stage did the same work in both
clones, with the same log and a byte-identical ``3_place.odb``, in 913 s
before and 613 s after, so about five minutes of the gain comes from a
lighter machine and not from the schedule. With the stage times of the
earlier clone the same chain adds up to 22:33. Placement cannot be
shortened from CI, because ``flow/place.tcl`` and the thread count in
``flow/setup.tcl`` are stage inputs.

A second timing ran the same way in a fresh clone at commit 2a27910, with
no other run on the machine, and took 14 min 15 s (``real 14m15.132s``).
Its longest chain was the same, 1:45, 0:13, 9:01 and 3:15.

Load
----

During the timing the 1-minute load average, sampled every 30 s, was 8.6 to
19.4 (mean 12.8) on 15 cores. Another 8-thread layout run was routing on
about 7 cores throughout, and checks of other builds took 1 to 5 cores at
times. The load during the earlier clone was not recorded.

Not checked
-----------

- The new schedule was timed twice, once beside a layout run and once on
  an idle machine. The load of the second timing was not sampled.
- The failure paths (a failing part, and a failing ``check_place`` mode)
  were run only with stand-in commands in a scratch copy.
- A failing ``check_place`` removes the database under the early run and
  the floorplan check, which may then fail as well.

Two levels
----------

With ``duc_t6`` beside ``duc``, ``make ci`` runs every part for both
levels. Each part of a level runs in a make of that level (``make
LEVEL=duc_t6 ci-early`` and so on), which writes its log to
``build/ci/LEVEL/``, and the top make orders the parts of both levels.
The function and early runs, the model self-test and the latency, X and
scan work folders are per level, so the two levels never share an output
folder. The early run and the floorplan check no longer name the placed
database as a prerequisite, because their makes would hash the stage
stamps of the level again while the check_place make of that level hashes
them, and both would write the same stamp files.

Twice the work of the single-level schedule would not fit in 15 cores if
each placement held its 8 threads. We measured the two heaviest parts
before choosing the core counts:

- The place stage of ``duc_t6`` took 577.5 s and 804 s of CPU, 1.4 cores
  on average. Sampled every 20 s, it ran above two cores only in its first
  40 s (3.7 at most) and in three samples near its end, and on one core
  for most of the stage.
- The function checks of ``duc`` with ``-j 3`` took 307.7 s and 751 s of
  CPU, 2.4 cores on average. The mutants took 306 s of it, with every item
  passing as before.

The two placements together load about three cores, so the function
checks of one level run beside them:

.. list-table::
   :header-rows: 1

   * - part
     - starts
     - cores
   * - synthesis, floorplan and placement of each level
     - at once
     - 1 in synthesis, 1.4 on average in placement
   * - function checks of ``duc``
     - at once
     - 10
   * - function checks of ``duc_t6``; model self-test, latency and X
       checks of both levels
     - when the function checks of ``duc`` end
     - 6; 1 to 2 each
   * - early run and floorplan check of a level
     - when the level is placed
     - 6 and 1
   * - check_place of ``duc`` in ``func`` and ``shift``
     - when ``duc`` is placed
     - 2
   * - check_place of ``duc_t6`` in ``func`` and ``shift``
     - when ``duc_t6`` is placed and the check_place runs of ``duc``
       have ended
     - 2

The longest chain is the synthesis, floorplan, placement and early run of
``duc_t6``, the larger level. Its expected time:

.. list-table::
   :header-rows: 1

   * - stage times taken from
     - synthesis
     - floorplan
     - placement
     - early run
     - ``make ci``
   * - the ``duc_t6`` build, and the early run of ``duc`` at 2a27910
     - 1:44
     - 0:13
     - 9:38
     - 3:15
     - about 15 min
   * - the earlier clone at 71e7ff9
     - 2:34
     - 0:14
     - 10:13
     - 3:26
     - about 16.5 min
   * - the release build of ``duc``, placed on a busy machine
     - 1:44
     - 0:13
     - 13:03
     - 3:15
     - about 18.5 min

Measured in a fresh clone
~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in a fresh clone at commit 97bcca9, with an empty ``build/``
and an empty ``HOME``, and passed in 993 s (16 min 33 s). The own checks of
the first whole run of ``duc_t6`` ran beside it on one or two cores.

Each part's end, in minutes after the start:

.. list-table::
   :header-rows: 1

   * - part
     - ``duc``
     - ``duc_t6``
   * - synthesis and floorplan
     - 2:05
     - 2:17
   * - placement (its stage time)
     - 11:51 (585 s)
     - 13:13 (656 s)
   * - floorplan check
     - 12:06
     - 13:28
   * - early run
     - 15:04
     - 16:30
   * - function checks
     - 2:57
     - 6:26

The longest chain was the synthesis, floorplan, placement and early run of
``duc_t6``, as planned, and ended 16 min 30 s after the start. The function
checks of both levels ended within the first seven minutes, so the two
placements set the time.

At the release 1.2 record
~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran again in a fresh clone at commit bab3cd4, with an empty
``build/`` and an empty ``HOME``, and passed in 1,364 s (22 min 44 s),
while an 8-thread layout run (detailed route and ECO of ``duc`` at release
1.1, for the comparison of runs/signoff.rst) shared the machine. The
placements took 811 s (``duc``) and 916 s (``duc_t6``) against 585 s and
656 s at 97bcca9, synthesis 148 s and 154 s, and the early run of
``duc_t6`` ended last, 22 min 44 s after the start. The function checks
ended 3 min 46 s and 8 min 16 s after the start. The two placements beside
a third 8-thread job are what held this run above 20 minutes; the figure
with the machine to itself is the one at 97bcca9.

Release 1.3, at ea6c9af
~~~~~~~~~~~~~~~~~~~~~~~

``make ci`` ran in a fresh clone at ea6c9af with an empty ``build/`` and
passed (exit 0) in 2,066 s (34 min 26 s), peaking at 2.3 GB, while the
8-thread ECO stage of ``duc_t6`` (its detailed route) shared the machine.
Both levels' function parts ended in ``SIGNOFF PARTIAL`` with 5 checks
passed, and their early runs likewise. The stage times of this run were not
broken down, and ``make ci`` was not run with the machine to itself at this
commit, so the figure with no other load is still the one at 97bcca9.

At c7fe5bb, the release 1.3 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in a fresh clone at c7fe5bb with an empty ``build/`` and
an empty ``HOME``, and passed (exit 0) in 2,048 s (34 min 8 s), peaking at
2.3 GB, while the release run of ``duc_t6`` shared the machine with its
synthesis, placement and clock tree stages. Both levels' function parts
and early runs ended in ``SIGNOFF PARTIAL`` with 5 checks passed, and the
model self-tests, the latency and X checks and the floorplan checks passed.
Synthesis took 282 s (``duc``) and 305 s (``duc_t6``), placement 1,135 s
and 1,274 s, against 585 s and 656 s at 97bcca9: three placements ran at
once. The early run of ``duc_t6`` ended last. The figure with no other
load is still the one at 97bcca9.

At 6a4b350, the release 1.4 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in a fresh clone at 6a4b350 with an empty ``build/`` and
an empty ``HOME``, and passed (exit 0) in 1,096 s (18 min 16 s), peaking at
2.3 GB, while the release run of ``duc_t6`` shared the machine with its
ECO round's patch stage (8 threads). Both levels' function parts, now with
the bench run ``test=core_reset_bus``, and both early runs ended in
``SIGNOFF PARTIAL`` with 5 checks passed, and the model self-tests, the
latency and X checks and the floorplan checks passed. The placements of
both levels are now those of the released functions
(``designs/LEVEL_start.json``).

At be669f8, the release 1.5 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in a fresh clone at be669f8 with an empty ``build/`` and
an empty ``HOME``, and passed (exit 0) in 1,131 s (18 min 51 s), with the
machine to itself (the release runs had ended two seconds before). Both levels' function parts and early
runs ended in ``SIGNOFF PARTIAL`` with 5 checks passed, and the model
self-tests, the latency and X checks and the floorplan checks passed.

At 1d99f21, the release 1.6 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran in a fresh clone at 1d99f21 with an empty ``build/`` and
an empty ``HOME``, and passed (exit 0) in 1,339 s (22 min 19 s), peaking
at 2.3 GB, while both release runs built their start stages (synthesis,
then placement, at 8 threads each) beside it. Both levels' function parts,
with the lanes-apart events at the end of the bench runs ``test=lane_reset``
and ``test=lane_stop_reset`` (bench 19 of 19 items), and both early runs
ended in ``SIGNOFF PARTIAL`` with 5 checks passed, and the model self-tests
(``0 failed, 3 listed misses`` on ``duc``, ``0 failed, 0 listed misses`` on
``duc_t6``), the latency and X checks, the floorplan checks and the
``check_place`` runs passed. The time is longer than release 1.5's
1,131 s because of the shared machine; the figure with no other load was
not measured at this commit.

At 15c0457, the release 1.7 commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``.ci/run`` ran twice in fresh clones at 15c0457, each with an empty
``build/`` and an empty ``HOME``, and passed (exit 0) both times. Both
levels' function parts, with the short lane clock stop at the end of the
bench run ``test=lane_faults`` (bench 19 of 19 items), and both early runs
ended in ``SIGNOFF PARTIAL`` with 5 checks passed, and the model
self-tests (``0 failed, 3 listed misses`` on ``duc``, ``0 failed, 0 listed
misses`` on ``duc_t6``), the latency and X checks, the floorplan checks and
the ``check_place`` runs passed.

- The first run took 1,782 s (29 min 42 s) beside both release runs'
  signoff makes. It pushed the machine out of memory, and the kernel
  killed the signoff process of ``duc_t6``, which ran again
  (runs/signoff.rst, section Release 1.7 runs).
- The second ran after the release runs had ended and took 1,284 s
  (21 min 24 s), over the aim of 20 minutes. Only ``make LEVEL=duc_t6
  image`` (one core, about a minute) ran beside its start. Synthesis took
  141 s (``duc``) and 153 s (``duc_t6``), placement 782 s and 875 s, against
  585 s and 656 s at 97bcca9, and the early run of ``duc_t6`` ended last,
  21 min 23 s after the start. The function checks ended 3 min 40 s and
  8 min 19 s after the start (mutants 219 s and 277 s). This machine is
  not the one of the earlier timings; why its placements ran slower was
  not examined.

Not checked
~~~~~~~~~~~

- The place stage of ``duc`` was not sampled, and its load is
  taken as that of ``duc_t6``.
