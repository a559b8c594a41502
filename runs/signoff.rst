Whole signoff runs
==================

First whole run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty
``build/``, at the design of commit 1732a4c (RTL freeze bfaff34, the first
supply grid). Two edits reached the clone before its signoff step, neither
of them an input of a flow stage: the core reset crossing's source name
(e01d5cf), and the Makefile's own-report folder (9ead651). The first
signoff step stopped at once, because the own reports had been put inside
signoff's ``--out`` folder. With the Makefile fixed, the same command rebuilt
nothing and ran signoff and the own checks.

Stage times on eight threads:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 118 s
     - 0.6 GB
   * - floorplan
     - 15 s
     - 0.7 GB
   * - placement
     - 880 s
     - 1.2 GB
   * - clock tree
     - 377 s
     - 2.3 GB
   * - global route and repair
     - 341 s
     - 3.1 GB
   * - detailed route
     - 1,840 s
     - 17.9 GB
   * - extraction
     - 40 s
     - 0.8 GB
   * - hold ECO, whole reroute
     - 1,938 s
     - 19.9 GB
   * - final
     - 187 s
     - 3.8 GB
   * - GDS
     - 13 s
     - 0.8 GB
   * - timing views, SS and FF
     - 75 s, 80 s
     - 2.4 GB

The ECO added 160 hold buffers, destroyed every signal wire and routed the
block again with the updated guides, which ended with no violations. The
routed database matched the one built earlier in the working tree cell for
cell and to the picosecond, since the thread count is fixed.

Every check that the final database and the GDS had waited for passed but
ir. The verdict was nonetheless FAIL, because the pending list still held a
row for each of those checks, and signoff fails a row under which nothing
fails::

   FAIL  slack        42 of 43 items passed, 631 s
           fail pending/*: nothing fails under the pending row duc:slack: remove the row
           fail drop/VDD: 15.741 % (at most 3), 99.2 mV at u_hb.u_line3.u_macro (118.14, 15.024)
           fail drop/VSS: 10.014 % (at most 3), 63.1 mV at u_hb.u_line3.u_macro (118.14, 15.024)
   SIGNOFF FAIL duc (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, ...; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +27.4 ps
   * - hold slack, worst mode and corner
     - +7.1 ps
   * - power at SS, workload
     - 101.9 mW
   * - IR drop
     - 15.74% VDD, 10.01% VSS (limit 3%)
   * - cells after the flow
     - 98,713 (18,166 buffers), 1.9% SLVT
   * - synthesized cells (size check)
     - 86,335
   * - die area
     - 39,065 um2
   * - signal wire
     - 605,543 um

The own checks all passed on the same build: core tree 324.1 ps insertion
and 61.1 ps skew at SS, lane trees at most 158.6 ps and 8.8 ps, Gray buses
at most 56.1 ps of spread and 149.7 ps of delay at SS, SLVT 1.9%, the
floorplan targets, scan shift through all 16 chains of the final netlist,
the X check and the lane-to-buffer latency. The IR drop led to the grid and
macro clock changes of runs/power_grid.rst. This run wrote the first
``runs/signoff.csv``.

Second whole run: grid and macro clock gates
--------------------------------------------

The same command ran in another fresh clone at commit 1ff1c01, with the
grid and the macro clock gates of runs/power_grid.rst. Only documents and
the pending list reached the clone before its signoff step, and the first
signoff step was stopped and started again with ``--record``, which rebuilt
nothing.

The ECO added 223 hold buffers and routed the block again without
violations. Every check passed but one::

   FAIL  electrical   11 of 13 items passed, 447 s
           fail slew/func/SS: 9 pins over; worst u_farrow.gen_fifo[1].u_fifo.gen_pair[14].pair_q[10]$_DFF_P_/D 0.3223 ns (at most 0.32), ...
   PASS  ir           2 of 2 items passed, 824 s
   SIGNOFF FAIL duc (not signed off): 26 passed; failed: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - power at SS, workload
     - 101.9 mW
     - 60.1 mW
   * - macro power
     - 63.5 mW
     - 22.1 mW
   * - IR drop, worst rail
     - 15.74%
     - 1.76% (11.1 mV)
   * - setup slack
     - +27.4 ps
     - +28.0 ps
   * - hold slack
     - +7.1 ps
     - +8.0 ps
   * - cells after the flow
     - 98,713
     - 98,526
   * - core tree at SS, insertion and skew
     - 324.1 ps, 61.1 ps
     - 308.6 ps, 64.4 ps

The nine pins hang on one net, ``fifo_wr_data[10]``, which feeds bit 10 of
the entries of one Farrow input FIFO. The ECO's repair had brought its slew
under the limit with the estimated wires, and the whole reroute that
follows moved it 2 ps over. The ECO now repairs with 10% margin
on slew and capacitance (commit 74a115e).

Third whole run: ECO with electrical margin
-------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clone at commit 9e7a7f4.
Its stages up to detailed route, whose inputs had the same content as in
the second run, were copied from that run's build, and make ran the ECO and
every later stage again. The ECO added 223 hold buffers, repaired the
electrical misses with 10% margin and routed the block again without
violations::

   PASS  electrical   13 of 13 items passed, 545 s
   PASS  slack        42 of 42 items passed, 556 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  drc          3 of 3 items passed, 690 s
   SIGNOFF PASS duc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +29.0 ps
   * - hold slack, worst mode and corner
     - +8.7 ps
   * - power at SS, workload (estimate)
     - 60.1 mW, 22.1 mW of it in the SRAM macros
   * - IR drop (estimate)
     - 1.76% VDD (11.1 mV), 1.61% VSS (10.1 mV)
   * - cells after the flow
     - 98,530 (17,980 buffers), 1.9% SLVT
   * - signal wire, vias
     - 603,826 um, 1,007,640
   * - coverage
     - 99.5% of lines, 98.8% of branches
   * - mutants caught
     - 28 of 30, 19 of 20 in control

The own checks passed on the same build: core tree 308.9 ps insertion and
65.0 ps skew at SS, lane trees at most 159.0 ps and 10.6 ps, Gray buses at
most 58.3 ps of spread and 149.0 ps of delay at SS, SLVT 1.9%, the
floorplan targets, scan shift through all 16 chains of the final netlist,
the X check and the lane-to-buffer latency. Lock was N/A because the clone
had no copy of the locked limits beside it. This run wrote the
``runs/signoff.csv`` that is committed.

Open after the third run
------------------------

The design holds 98,530 cells after the flow against the limits' ceiling of
96,000. Synthesis gives 86,227, and the flow adds 11,691 hold buffers,
1,774 clock buffers and 2,738 placement repair buffers. A count of the hold
buffers' loads on the final database shows where they go:

.. list-table::
   :header-rows: 1

   * - load of a hold buffer
     - count
   * - scan input (SI) of a scan flop
     - 7,702
   * - another hold buffer
     - 2,831
   * - functional inputs
     - about 1,300

The scan chains are stitched by location, so most shift paths are a
flop's output straight into its neighbour's SI, with no logic to hold them
against the skew between their leaves. The next fix is to stitch each chain
in the order of the clock tree's leaves, or to give the shift paths one
delay cell each, and to count the cells again.

Fourth whole run: chains by leaf, scan_en timed
-----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit
8d1594f, placed beside the locked limits, with an empty ``build/``. It had
the frozen outline, the chains stitched again after the tree, the
``scan_en`` tree, ``scan_en`` free in ``shift``, the steady power window
and ``scan_en`` on all four channel buffers. The flow met its own targets
(setup +28.5 ps at SS, hold +7.2 ps at FF, 0 router violations, 90,006 cells
after the flow), and lock was judged and passed. Nine checks failed::

   FAIL  parasitics   0 of 3 items passed, 838 s
           fail SS: 1276 of 90903 loaded nets have no or partial parasitics (unrouted or open?): scan_en_tree_0_1063, ...
   FAIL  slack        40 of 42 items passed, 842 s
           fail hold/shift/FF: -0.009121 ns (at least 0), scan_en to chan_step[89]$_DFF_P_/SE; 425 of 56777 endpoints miss, by 1.027 ns in all
   SIGNOFF FAIL duc (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack

Every failure had one cause. The tree builder named each net after the
buffer that drives it, so the SPEF reader took the net's nodes for pins of
that instance (STA-1652, ``pin scan_en_tree_0_560:48 not found``), and
Yosys refused the final netlist (``Cannot add cell `\scan_en_tree_0_0'
because a signal with the same name was already created``), which stopped
gate simulation, equivalence, structure, crossings, power and IR. Without
parasitics on the tree, its wires had no delay, and ``scan_en`` reached a
core flop 9 ps too early for the lane-clock launch in ``shift``. Renamed
and extracted again in our own session, the same routed database gives
+39.2 ps of hold through ``scan_en`` at FF, against +57.8 ps at the
clock tree stage's estimate.

The nets now take names of their own (commit fc75527), and the clock tree
stage puts buffers ahead of the tree until ``scan_en`` has 30 ps of shift
hold at the estimate. It needed none on this design. Stage times on eight
threads: placement 676 s, clock tree 252 s, global route 281 s, detailed
route 1,788 s (19.0 GB), ECO 2,053 s (20.8 GB), final 201 s, hand-off views
and SDC 7 minutes.

Fifth whole run and release run
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone at commit
fc75527, beside the locked limits, with an empty ``build/``. A second clone
at the same commit built every stage alongside it with eight threads each
(detailed routing peaked at 19.1 GB and the ECO at 20.6 GB a run), and the
two final DEF files and every hand-off file came out byte for byte equal.
In the first clone 26 checks passed, lock among them, and every own check
passed, but power and ir stopped at once::

   power.from_ns must be a time within the run's 11167 ns, or the name of a FIGURE that the run prints

The power window named the signoff figures (``bench_steady_start_ns``)
instead of the bench's own (``steady_start_ns``). With that fixed (commit
cd753f3), ``signoff run --only power,ir --record`` passed on the same build
and completed ``runs/signoff.csv`` (commit 5fe8c02). The clone was then
fast-forwarded to 5fe8c02, which changed no input of a flow stage, and
``make signoff SIGNOFF_ARGS=--record`` ran again. It rebuilt nothing and
gave::

   SIGNOFF PASS duc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The second clone was fast-forwarded to 5fe8c02 before its signoff step, and
``make signoff SIGNOFF_ARGS=--release`` gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed in both clones: clock insertion and skew, the Gray
buses, the SLVT share, the floorplan and scan targets, the scan shift
through all 16 chains in their clock tree order, the X check, the
lane-to-buffer latency and the reading of the hand-off views at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - third whole run
     - fifth whole run and release run
   * - setup slack, worst mode and corner
     - +29.0 ps
     - +28.5 ps
   * - hold slack, worst mode and corner
     - +8.7 ps
     - +7.2 ps
   * - ``scan_en`` in ``shift`` (own sessions)
     - not timed
     - +2,770.7 ps setup at SS, +39.2 ps hold at FF
   * - cells after the flow
     - 98,530
     - 90,006
   * - hold buffers
     - 11,691
     - 3,166
   * - synthesized cells (size check)
     - 86,227
     - 86,442
   * - power at SS (estimate)
     - 60.1 mW, run average
     - 69.6 mW, steady window
   * - IR drop (estimate)
     - 1.76% VDD, 1.61% VSS
     - 2.32% VDD, 1.86% VSS
   * - signal wire, vias
     - 603,826 um, 1,007,640
     - 608,163 um, 974,318
   * - core tree at SS, insertion and skew
     - 308.9 ps, 65.0 ps
     - 322.0 ps, 60.1 ps
   * - mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The IR drop rose because the power now counts the steady window only. The
core tree's insertion rose by 13 ps with the chains stitched again, within
the 350 ps target.

Release 1.1 run
---------------

The flow stages were built by ``make gds`` in a fresh clone at commit
0436627, beside the locked limits, with an empty ``build/``, on eight
threads. Every database up to the ECO, and the final database, netlist and
DEF, came out byte for byte equal to those of the release 1.0 run (the GDS
and SPEF files differ only in their dates). The clone was then
fast-forwarded twice, and neither step changed an input of a flow stage:

- to 396fadc before ``make handoff``: the hand-off views of both modes, the
  abstract over the whole outline, the views check, the own checks as make
  targets, and CI;
- to 2a27910 before the signoff step: the planted faults, the scan order
  comparison of the scan shift check, records and README.

The built abstract and the four Liberty models equalled the committed ones
byte for byte. ``make signoff SIGNOFF_ARGS=--release`` rebuilt nothing and
gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 423 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 31 passed; not applicable: frozen, antenna, levels

Every figure equalled that of the release 1.0 run (setup +28.5 ps, hold
+7.2 ps, 69.55 mW and 86,442 synthesized cells among them). The DRC deck ran
on another draw of 85 windows and left 124,606 markers in the 17 rules that
stock blocks break too, against 126,053 in the release 1.0 run.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis to GDS
     - 1 h 19 min (place 617 s, detailed route 1,595 s, ECO 1,698 s)
   * - hand-off views, four at a time
     - 4 min
   * - signoff, release bars and faults
     - 25 min 44 s
   * - own checks
     - 8 min 47 s

Every own check passed on the same build, with the figures of release 1.0:
clock insertion and skew (core 322.0 ps and 60.1 ps at SS, lanes at most
159.2 ps and 9.0 ps), the Gray buses, the SLVT share (2.1%), the floorplan
and scan targets, the scan shift through all 16 chains with their order
compared with the clock tree stage's list, the X check, the lane-to-buffer
latency (3 cycles), the model self-test (0 failed, 3 listed misses) and the
reading of the views in ``func`` and ``shift`` at SS and FF. The whole
``make signoff`` after the hand-off took 34 min 31 s.

Release 1.2 runs
----------------

Release 1.2 adds ``duc_t6`` beside ``duc``. Each level ran ``make
LEVEL=... signoff SIGNOFF_ARGS=--release`` in a fresh clone of its own,
beside the locked limits, with an empty ``build/``, from synthesis to the
own checks in one make and with no fast-forward. The two ran side by side
on eight threads each, the views one at a time, and signoff on seven cores
each.

First runs, at a0956e3
~~~~~~~~~~~~~~~~~~~~~~

``duc`` gave ``SIGNOFF PASS duc: 31 passed; not applicable: frozen,
antenna, levels`` (faults 10 of 10, record 19 of 19, rebuilt 5 of 5), and
every own check passed, in 7,321 s. ``duc_t6`` failed the rebuilt check
on ``views/duc_t6_shift_FF.lib``, whose ``scan_en`` timing groups came out
in another order than in the committed model (runs/handoff.rst, section
Order of the timing groups), and its signoff step was then killed for want
of memory while eight view sessions of both levels ran beside it. Commit
6e96e27 sorts the timing groups of every model, and the later release
runs wrote the views one at a time (make without ``-j``).

Second runs, at 6e96e27
~~~~~~~~~~~~~~~~~~~~~~~

Both levels built every database and all ten views equal to the committed
views byte for byte, and ``duc``'s databases, DEF and netlist equal to
those of release 1.1. Their machine was replaced while the signoff steps
ran, so these runs gave no verdict, and their records were lost with it.

Release runs, at 34fdbdb
~~~~~~~~~~~~~~~~~~~~~~~~

34fdbdb differs from 6e96e27 in ``doc/design_review.rst`` and
``runs/handoff.rst`` only. Both levels passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 635 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 31 passed; not applicable: frozen, antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 599 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 31 passed; not applicable: frozen, antenna, levels

Every own check passed on each build: clock insertion and skew, the Gray
buses, the SLVT share, the floorplan and scan targets, the scan shift
through all 16 chains with their clock tree order, the X check, the
lane-to-buffer latency, the model self-test (``duc_t6``: ``0 failed, 0
listed misses``; ``duc``: ``0 failed, 3 listed misses``, the rows of
``model_tone_snr``) and the reading of the views in both modes at both
corners. The figures that signoff printed for ``duc_t6`` equal its rows in
``runs/signoff.csv``, written by its first whole run, to the last digit
(setup +29.716 ps, hold +4.986 ps, 72.693 mW, 90,946 synthesized cells),
and those of ``duc`` equal the release 1.1 figures. The rebuilt check
found the built LEF and four Liberty models of each level equal to those
under ``views/``. Both runs left the same two mutant survivors as release
1.1, and the DRC deck ran on 85 of 425 windows, a new draw on each level,
with 124,606 (``duc``) and 127,406 (``duc_t6``) markers in the 17 rules
that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - step
     - ``duc``
     - ``duc_t6``
   * - synthesis
     - 98 s
     - 105 s
   * - placement
     - 527 s
     - 600 s
   * - clock tree, and its ``shift`` report
     - 218 s, 90 s
     - 226 s, 98 s
   * - global route
     - 252 s
     - 282 s
   * - detailed route
     - 1,821 s (19.2 GB)
     - 1,859 s (19.8 GB)
   * - ECO
     - 1,842 s (20.6 GB)
     - 1,893 s (21.4 GB)
   * - final, GDS
     - 176 s, 14 s
     - 195 s, 14 s
   * - synthesis to GDS
     - 1 h 26 min
     - 1 h 30 min
   * - hand-off SDC and views, one at a time
     - 10 min
     - 11 min
   * - signoff, release bars and faults
     - 36 min 23 s
     - 40 min 58 s
   * - own checks
     - 11 min 8 s
     - 11 min 56 s
   * - whole make
     - 2 h 24 min 8 s
     - 2 h 34 min 4 s

Detailed route and the ECO took 14% and 8% longer than in the release 1.1
run, with two 8-thread runs on the 15 cores, and both peaked below 22 GB a
run.

``duc`` against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup (``flow/setup.tcl``, which now takes the level and its outline
figures) and the floorplan script (which reads those figures) changed for
the levels. Every stage of ``duc`` reads the setup, so ``duc`` was run again
whole in its release run, and its figures were recorded again: ``signoff
run signoff/duc.toml --record`` on the same build gave ``SIGNOFF PASS duc:
30 passed; not applicable: frozen, antenna, levels, record`` in 2,023 s and
wrote ``runs/signoff.csv`` unchanged, line for line.

For the comparison, ``make gds`` built ``duc`` at release 1.1 (commit
2a27910) in another fresh clone on eight threads, after the release runs.
Against the release 1.2 build of ``duc``:

- the stage stamps of synthesis, floorplan, placement and its check, clock
  tree, global route, detailed route, extraction, ECO and final differ, and
  the GDS stamp is equal;
- the synthesized netlist, every database from the floorplan to the final
  one, the final DEF and the final netlist are equal byte for byte;
- the three SPEF files differ in their ``*DATE`` line alone, and the GDS
  in its dates alone (the library's and 111 structures' creation records,
  of 16,858,023 records).

The LEF under ``views/`` is that of release 1.1, and each of the four
Liberty models equals its release 1.1 model put through
``flow/liberty_order.py``. So ``duc`` at release 1.2 is the layout of
release 1.1, with its timing models in sorted order.

Release 1.3 runs
----------------

The ``ID`` change of release 1.3 touched ``rtl/config_regs.sv`` and
``rtl/duc_coeffs_pkg.sv``, which ``duc`` reads, so ``duc``'s synthesis stamp
changed though its synthesized netlist stayed byte for byte that of release
1.2, and ``duc`` runs again whole in its release run.

``duc`` ran at commit b5ac02e, in a fresh clone beside the locked limits
with an empty ``build/``, ``make signoff SIGNOFF_ARGS="--release -j 7"``,
beside the development build of ``duc_t6``'s round: ``SIGNOFF PASS duc: 31
passed; not applicable: frozen, antenna, levels`` with lock, rebuilt (5 of
5), faults (10 of 10) and record (19 of 19) judged, and every own check
passed on the same build. It took 4 h 28 min (16,096 s) and peaked at
20.5 GB. Its figures are those of release 1.2: setup +28.5 ps, hold
+7.2 ps at FF, power 69.55 mW (estimate), 86,442 synthesized cells. The
commits after b5ac02e change no input of a stage of ``duc``: their
Makefile changes lie in the ECO round's rules, which only ``duc_t6`` has.
``signoff run signoff/duc.toml --record`` on the same build then gave
``SIGNOFF PASS duc: 30 passed; not applicable: frozen, antenna, levels,
record`` in about 48 minutes beside the round, and wrote
``runs/signoff.csv`` unchanged.

``duc_t6``'s first release run, at 040378a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=duc_t6 signoff SIGNOFF_ARGS="--release -j 7"`` in a fresh
clone beside the locked limits with an empty ``build/``, from the start
stages through the ECO round to the own checks in one make, gave:

.. code-block:: text

   FAIL  faults       9 of 10 items passed, 1138 s
   SIGNOFF FAIL duc_t6 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The build of the planted fault ``slvt_third`` stopped with ``[ERROR
ODB-0368] Attempt to change master of dont_touch instance spare_39_22``,
which signoff counts as no catch (runs/faults.rst, section Release 1.3);
commit c7fe5bb makes the damage pass over do-not-touch cells. Every other
check passed, ``frozen`` (7 of 7, 693 s) and ``equiv`` (6 of 6, 421 s)
among them, with lock 2 of 2, rebuilt 5 of 5 and record 19 of 19; ``rtl``
took 2,293 s and ``drc`` ran the deck on 85 of 425 windows, with 127,197
markers in the 17 unjudged rules. The same two mutants survived. Figures
from its ``report.json``: 91,187 synthesized cells, die 40,245 um2, cell
area 15,508 um2, wire 649,120 um, power 72.725 mW (estimate), setup slack
+28.225 ps, hold slack +11.145 ps; the final summary read setup +28.2 ps,
hold +19.0 ps at SS and +11.1 ps at FF, 95,504 cells, 9,799 buffers, SLVT
2.0%, 56.4%, as in try 6 of the development build. The machine was
replaced while the own checks ran, so their results were lost with it.

Stage times of that run, at 8 threads: synthesis 216 s, floorplan 21 s,
placement 1,345 s, clock tree 480 s, global route 401 s, detailed route
3,793 s (20.1 GB), ECO 3,596 s (21.5 GB), final 318 s; then the round:
synthesis 205 s, comparison 142 s, patch stage 2,168 s (22.9 GB, its
detailed route 21 min 22 s, ``0 violations left after 1 tries``, 866 nets
routed again), final 397 s, GDS 29 s, LEF view 20 s. Its start stages gave
release 1.2's files byte for byte (runs/eco_round.rst). The LEF equals
``views/duc_t6.lef``, and the rebuilt check found the four models equal to
the committed ones.

``duc_t6``'s release run, at c7fe5bb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same command in a new fresh clone at c7fe5bb, with an empty
``build/``, one make from synthesis to the own checks and no fast-forward,
started at 01:14 UTC on 2026-12-23 and gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  frozen       7 of 7 items passed, 606 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 962 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels

Every other check passed too (``rtl`` 6 of 6 in 2,504 s, ``slack`` 42 of
42, ``drc`` 3 of 3 with the deck on 85 of 425 windows and 127,197 markers
in the 17 unjudged rules, ``mutants`` with the same two survivors), and
signoff's figures equal those of the run at 040378a: 91,187 synthesized
cells, setup +28.225 ps, hold +11.145 ps at FF in ``func`` and ``shift``,
power 72.725 mW (estimate), IR drop 2.30% (14.5 mV, estimate), wire
649,124 um; ``frozen`` counted 1,290 cells added, 20 removed, 0 resized,
0 moved and 1,075 nets with changed wires. The signoff step took about
71 minutes (05:17 to 06:28 UTC). Its start stages again gave the
SHA-256 of every file in the table of runs/eco_round.rst, and the round's
final summary equals that of the run at 040378a and of try 6 (setup
+28.2 ps, hold +11.1 ps at FF, 95,504 cells, 920 spares, 866 nets routed
again). The LEF and the four Liberty models equal those under ``views/``,
and the picture drawn from its database equals ``doc/layout_duc_t6.png``.
``scripts/scan_en_report.tcl`` on its build: ``scan_en`` setup +2,751.4 ps
at SS and +2,983.0 ps at FF, hold +83.9 ps at SS and +45.0 ps at FF.

Stage times, at 8 threads: synthesis 298 s, floorplan 33 s, placement
1,249 s, clock tree 437 s and its ``shift`` report 176 s, global route
449 s, detailed route 3,224 s (19.8 GB), ECO 3,549 s (21.7 GB), final 320 s; then
the round: synthesis 241 s, comparison 148 s, patch stage 2,564 s
(22.5 GB, its detailed route 25 min 12 s), final 342 s, GDS 27 s. The
first 34 minutes shared the machine with ``make ci`` (runs/ci_time.rst).

Every own check passed on the same build: clock insertion and skew, the
Gray buses, the SLVT share (2.0%), the scan shift through all 16 chains
with their clock tree order, the latency, the X check, the floorplan
targets, the reading of the views in both modes at both corners and the
model self-test (``0 failed, 0 listed misses``). ``scripts/hold_buffers.tcl``
counted 3,398 hold buffers among 95,504 cells, 538 of them on scan inputs.
``runs/signoff.csv`` was not written again: its ``duc_t6`` rows are
those of release 1.2, within the record check's bars of the round's
figures. The whole make took 19,774 s (5 h 29 min) from an empty ``build/`` to the
end of the own checks, and peaked at 22.5 GB (the patch stage). Its start
stages ran at the pace of the run at 040378a; the make ran alone but for
``make ci`` in its first 34 minutes.

Release 1.4 runs
----------------

Release 1.4 patches the data reset of the converter bus into both levels by
ECO rounds (runs/reset_round.rst). Each level ran in a clone of its own,
beside the locked limits. The start stages were built there from an empty
``build/`` at commit 625125b (release 1.3's documents), with ``make
LEVEL=... final``; both gave release 1.2's databases (``duc_t6``'s
``5_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` with
the SHA-256 of the table in runs/eco_round.rst). Each clone then moved to
6a4b350 and ran ``make LEVEL=... signoff SIGNOFF_ARGS="--release -j 7"``.
Of the start stages' inputs, 6a4b350 changes only the start descriptions'
file lists, where ``rtl/out_stage_start.sv`` stands for the output stage of
625125b, so the start synthesis ran again, gave the same netlist byte for
byte, and no later start stage ran again. The round, the views, signoff and
the own checks then ran in the same make.

``duc_t6``
~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  frozen       7 of 7 items passed, 331 s
   PASS  gatesim      24 of 24 items passed, 851 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 480 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels

Every other check passed (``rtl`` 6 of 6 in 1,225 s, ``slack`` 42 of 42,
``drc`` 3 of 3 with the deck on 85 of 425 windows and 127,358 markers in
the 17 unjudged rules, ``mutants`` with the same two survivors). Figures
from its ``report.json``: 91,454 synthesized cells, 95,569 placed cells,
cell area 15,512 um2, 56.4%, wire 650,248 um, setup +28.147 ps (``func`` at
SS), hold +11.145 ps at FF and +17.664 ps at SS in both modes, ``shift``
setup +331.977 ps, power 72.747 mW (estimate), IR drop 2.46% VDD (15.5 mV,
at ``clkbuf_0_core_clk``) and 2.10% VSS (estimates; 2.30% in release 1.3).
``frozen`` counted 1,548 cells added, 213 removed, 0 resized, 0 moved and
1,721 nets with changed wires. The round's databases, patch and views equal
those of the development build byte for byte (``5_2_eco.odb``
``28066759c26d101c``, ``6_final.odb`` ``de3945433d2454fd``), and so does the
picture drawn from it. ``scripts/scan_en_report.tcl`` on its build:
``scan_en`` setup +2,751.4 ps at SS and +2,982.9 ps at FF, hold +83.8 ps at
SS and +45.0 ps at FF.

Every own check passed on the same build: clock insertion and skew (core
75.7 ps skew and 334.8 ps insertion at SS), the Gray buses, the SLVT share
(2.0%), the scan shift with the clock tree order, the latency, the X check,
the floorplan targets, the reading of the views and the model self-test
(``0 failed, 0 listed misses``). ``scripts/hold_buffers.tcl`` counted 3,398
hold buffers among 95,569 cells, 538 of them on scan inputs.

Stage times at 8 threads: start stages at 625125b 6,037 s to the final
database (placement 700 s, detailed route 2,198 s at 19.9 GB, ECO 2,014 s at
21.4 GB); at 6a4b350 start synthesis again 131 s, round synthesis 138 s,
comparison 307 s, patch stage 1,065 s (22.3 GB), final 173 s, GDS 12 s. The
make at 6a4b350 took 5,059 s to the end of the own checks and peaked at
22.3 GB; ``make ci`` and ``duc``'s run shared the machine.

``duc``
~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  frozen       7 of 7 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 1036 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 462 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels

``frozen`` is judged on ``duc`` for the first time. Every other check
passed (``rtl`` 6 of 6 in 1,426 s, ``drc`` with the deck on 85 of 425
windows and 124,612 markers in the 17 unjudged rules, ``mutants`` with the
same two survivors). Figures from its ``report.json``: 86,432 synthesized
cells, 90,069 placed cells, cell area 14,777 um2, 56.2%, wire 609,041 um,
setup +28.475 ps (``func`` at SS), hold +7.226 ps at FF and +17.126 ps at
SS in both modes, ``shift`` setup +356.620 ps, power 69.571 mW (estimate),
IR drop 2.32% VDD (14.6 mV) and 1.86% VSS (estimates). ``frozen`` counted
258 cells added, 195 removed, 0 resized, 0 moved and 628 nets with changed
wires. The round's databases and views equal those of the development
build byte for byte (``6_final.odb`` ``87d012b912e0bc8e``), and so does the
picture. ``scripts/scan_en_report.tcl``: ``scan_en`` setup +2,769.3 ps at
SS and +2,994.4 ps at FF, hold +80.5 ps at SS and +39.9 ps at FF.

Every own check passed on the same build: clock insertion and skew (core
60.1 ps skew and 322.2 ps insertion at SS), the Gray buses, the SLVT share
(2.1%), the scan shift, the latency, the X check, the floorplan targets,
the reading of the views and the model self-test (``0 failed, 3 listed
misses``, the three rates of ``model_tone_snr``). ``scripts/hold_buffers.tcl``
counted 3,166 hold buffers among 90,069 cells, as in release 1.2.

Stage times at 8 threads: start stages at 625125b 5,753 s to the final
database (placement 615 s, detailed route 2,122 s at 19.2 GB, ECO 1,970 s
at 20.7 GB); at 6a4b350 start synthesis again 97 s, round synthesis 106 s,
comparison 200 s, patch stage 950 s (21.2 GB), final 176 s, GDS 12 s. The
make at 6a4b350 took 4,501 s to the end of the own checks and peaked at
21.2 GB, beside ``duc_t6``'s run.

``signoff run signoff/LEVEL.toml --record -j 7`` then ran on both release
builds side by side and gave ``SIGNOFF PASS duc: 31 passed; not
applicable: antenna, levels, record`` and the same for ``duc_t6``, in
1,549 s and 1,669 s. Their rows replace those of release 1.2 in
``runs/signoff.csv``: ``duc`` changed in cell area, power, synthesized
cells and wire length, and ``duc_t6`` also in hold (+4.986 to +11.145 ps)
and setup.

Release 1.5 runs
----------------

Release 1.5 changes documents only, and adds the probe testbenches of
runs/link_probe.rst and runs/sample_transit.rst, which no stage reads. Each
level ran in its release 1.4 clone, moved to be669f8, with ``make
LEVEL=... signoff SIGNOFF_ARGS="--release -j 7"``. No stage's inputs had
changed, so make ran signoff and the own checks alone, side by side, in
2,804 s (``duc``) and 2,995 s (``duc_t6``).

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 521 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels
   PASS  faults       10 of 10 items passed, 552 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels

Every figure of both ``report.json`` files equals that of the release 1.4
run, except the time of the RTL simulation. Every own check passed on both
builds.

Release 1.6 runs
----------------

Release 1.6 patches the aligner's flush mend into both levels by their ECO
rounds, beside the data reset of release 1.4 (runs/flush_round.rst). Each
level ran in a clone of its own, beside the locked limits, with ``make
LEVEL=... signoff SIGNOFF_ARGS="--release -j 7"`` from an empty
``build/``, so one make built the start stages, the round, the views,
signoff and the own checks.

First runs, at 77c5c20
~~~~~~~~~~~~~~~~~~~~~~

A first try started at 6d9154f, one commit short of the release, because
an uncommitted picture in the clone stopped the checkout; it was stopped
before signoff. The runs at 77c5c20 ended in ``SIGNOFF FAIL`` on both
levels, 31 checks passed and ``faults`` 8 of 10: the planted clock and Gray
faults were caught, but the strings they must print held the figures of
the release 1.4 rounds (runs/flush_round.rst, section Planted faults on the
new rounds). Commit 1d99f21 sets them to the figures of the new rounds.

Release runs, at 1d99f21
~~~~~~~~~~~~~~~~~~~~~~~~

The machine of the first runs was replaced, so both clones built again
from an empty ``build/``, side by side at 8 threads, with ``make ci``
beside them for the first 22 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  frozen       7 of 7 items passed, 372 s
   PASS  gatesim      24 of 24 items passed, 1255 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 492 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  frozen       7 of 7 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 907 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 605 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels

Every other check passed on both levels (``bench`` 19 of 19 with the
lanes-apart events, ``rtl`` 6 of 6, ``slack`` 42 of 42, ``clocks`` 34 of
34, ``drc`` 3 of 3 with the deck on 85 of 425 windows, ``mutants`` with the
same two survivors as before).

.. list-table:: Figures from each ``report.json``
   :header-rows: 1

   * - figure
     - ``duc``
     - ``duc_t6``
   * - synthesized cells (signoff's count)
     - 86,674
     - 91,426
   * - placed cells, cell area, utilization
     - 90,104, 14,780 um2, 56.2%
     - 95,609, 15,515 um2, 56.4%
   * - wire
     - 609,695 um
     - 650,831 um
   * - setup, ``func`` at SS
     - +28.380 ps
     - +27.128 ps
   * - hold at FF, at SS (both modes)
     - +7.230 ps, +17.126 ps
     - +11.143 ps, +17.461 ps
   * - ``shift`` setup at SS
     - +356.542 ps
     - +331.918 ps
   * - power at SS, in the macros (estimates)
     - 69.578 mW, 23.782 mW
     - 72.756 mW, 23.777 mW
   * - IR drop VDD, VSS (estimates)
     - 2.32% (14.6 mV), 1.86% (11.7 mV)
     - 2.34% (14.8 mV), 2.10% (13.2 mV)
   * - DRC markers in the 17 unjudged rules
     - 124,621
     - 127,305
   * - port register spread (``port_skew_ns``)
     - 0.038
     - 0.044
   * - ``frozen``: added, removed, resized, moved, nets with changed wires
     - 299, 201, 0, 0, 732
     - 1,593, 218, 0, 0, 1,825
   * - coverage, lines and branches
     - 99.5%, 98.8%
     - 99.5%, 98.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The start stages gave the same databases as before: the start netlists
have the SHA-256 of runs/flush_round.rst, and ``duc_t6``'s ``5_route.odb``
and ``6_final.odb`` that of the table in runs/eco_round.rst. ``duc``'s
start ``6_final.odb`` is ``3fc9aeaa5210fe6b``, and the rounds' final
databases are ``30c9acbe78c1c837`` (``duc``) and ``cc3feb919e1bb960``
(``duc_t6``). The hand-off LEF and the four Liberty models of each level equal those
under ``views/`` byte for byte. ``make image`` and ``make LEVEL=duc_t6 image`` on the release
builds drew pictures byte-equal to the committed ones, which were drawn
from the rounds of 7a7f691. ``scripts/scan_en_report.tcl`` on the release
builds: ``scan_en`` setup +2,769.0 ps at SS and +2,994.2 ps at FF, hold
+80.3 ps at SS and +39.8 ps at FF on ``duc``; +2,751.3, +2,982.9, +83.8 and
+45.0 ps on ``duc_t6``.

Every own check passed on both builds: clock insertion and skew (core
60.1 ps skew and 322.4 ps insertion at SS on ``duc``, 75.7 ps and 334.8 ps
on ``duc_t6``), the Gray buses (at most 55.6 and 57.2 ps spread, 145.4 and
146.1 ps delay at SS), the SLVT share (2.1% and 2.0%), the scan shift with
the clock tree order, the latency, the X check, the floorplan targets, the
reading of the views and the model self-test (``0 failed, 3 listed
misses`` on ``duc``, the three rates of ``model_tone_snr``; ``0 failed, 0
listed misses`` on ``duc_t6``). ``scripts/hold_buffers.tcl`` counted 3,166
hold buffers among 90,104 cells on ``duc`` and 3,398 among 95,609 on
``duc_t6``, as in release 1.4.

.. list-table:: Stage times at 8 threads, seconds (peak memory)
   :header-rows: 1

   * - stage
     - ``duc``
     - ``duc_t6``
   * - start synthesis, placement, clock trees (both modes)
     - 119, 801, 390
     - 126, 905, 390
   * - start global route, detailed route
     - 265, 1,890 (19.2 GB)
     - 287, 1,992 (19.8 GB)
   * - start ECO, final
     - 1,901 (20.6 GB), 212
     - 1,964 (21.4 GB), 249
   * - round synthesis, comparison, patch stage
     - 133, 312, 1,207 (21.3 GB)
     - 152, 363, 1,297 (22.3 GB)
   * - round final, GDS, hand-off and views
     - 175, 12, 514
     - 201, 16, 575

The makes took 11,186 s (3 h 6 min, ``duc``) and 12,052 s (3 h 21 min,
``duc_t6``) from an empty ``build/`` to the end of the own checks, and
peaked at 21.3 and 22.3 GB.

``signoff run signoff/LEVEL.toml --record -j 7`` then ran on both release
builds side by side and gave ``SIGNOFF PASS duc: 31 passed; not
applicable: antenna, levels, record`` and the same for ``duc_t6``, in
1,732 s and 1,865 s. Their rows replace those of release 1.4 in
``runs/signoff.csv`` after the release commit, which held release 1.4's
rows within the record check's bars: both levels changed in cell area,
hold, power, setup, synthesized cells and wire length.

Release 1.7 runs
----------------

Release 1.7 adds the short lane clock stop to the bench run
``test=lane_faults`` and changes no input of a flow stage
(runs/clock_watch.rst). Each level ran in a clone of its own from an empty
``build/`` on a new machine, in two makes: first the stages, views and
hand-off (``make LEVEL=... build/LEVEL_eco/6_final.gds views handoff``) at
272413c, side by side at 8 threads, then, with the clone moved to the
release commit 15c0457, ``make LEVEL=... signoff SIGNOFF_ARGS="--release
-j 7"``, which ran signoff and the own checks alone, since the move
changed only the bench, the README, the design review and a new record.

The stage makes took 7,373 s (``duc``) and 7,952 s (``duc_t6``) and peaked
at 21.2 and 22.4 GB. They rebuilt the databases of release 1.6 byte for
byte: the start netlists ``fcfcd96707ecf9d7`` and ``09a365e2883bff57``,
``duc``'s start ``6_final.odb`` ``3fc9aeaa5210fe6b``, and the rounds'
final databases ``30c9acbe78c1c837`` (``duc``) and ``cc3feb919e1bb960``
(``duc_t6``), all SHA-256 prefixes.

The first signoff make of ``duc_t6`` was killed by the kernel's
out-of-memory killer after its gatesim check had passed (1,312 s), while
``duc``'s signoff make and ``make ci`` shared the machine: the two signoff
processes held about 10 GB each. Its own checks ran on and passed, but
the make failed. It ran again with only the end of ``duc``'s own checks
beside it.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  bench        19 of 19 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  frozen       7 of 7 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 1305 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 595 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc: 32 passed; not applicable: antenna, levels

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  bench        19 of 19 items passed, 135 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  frozen       7 of 7 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 1062 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 565 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS duc_t6: 32 passed; not applicable: antenna, levels

The signoff makes took 3,437 s (``duc``) and 3,296 s (``duc_t6``, the
second run) and peaked at 13.7 and 14.0 GB. Every other check passed on
both levels, ``bench`` 19 of 19 and ``gatesim`` 24 of 24 with the short
stop, and every figure of both ``report.json`` files that the table of the
release 1.6 runs gives came out the same: setup +28.380 and +27.128 ps,
hold at FF +7.230 and +11.143 ps, power 69.578 and 72.756 mW (estimates),
synthesized cells 86,674 and 91,426, IR drop 2.32% and 2.34% on VDD, port
register spread 0.038 and 0.044 ns, 124,621 and 127,305 unjudged DRC
markers, coverage 99.5% of lines and 98.8% of branches, and ``mutants`` 29
of 30 and 19 of 20 in control with the same two survivors. Every own check
passed on both levels, and the figures read from them equal release 1.6's
(core clock skew 60.1 and 75.7 ps at SS; 3,166 and 3,398 hold buffers;
model self-test ``0 failed, 3 listed misses`` on ``duc`` and ``0 failed, 0
listed misses`` on ``duc_t6``). The hand-off LEF and the four Liberty
models of each level equal those under ``views/`` byte for byte, and ``make
image`` and ``make LEVEL=duc_t6 image`` drew pictures byte-equal to the
committed ones. No ``--record`` run was made: the layouts are release
1.6's, and the record check passed against its rows.
