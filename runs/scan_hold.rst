Scan shift hold and scan_en
===========================

The third whole run ended with 98,530 cells after the flow, 11,691 of them
hold buffers. ``scripts/hold_buffers.tcl`` sorts the hold buffers by the pin
that each one drives. On the clock tree database of that run::

   cells            97748
   hold_buffers     10914
   loads of hold buffers
     scan_input      7318
     hold_buffer     2545
     other_buffer     260
     macro_input      440
     flop_data        346
     other            556

Cause
-----

The chains were stitched by location after global placement, before the
tree existed. Neighbours in a chain then sat on different clock leaves, and
a shift path (QN straight into the next SI) has no logic to absorb the skew
between them. Hold repair at FF gave most of those paths one buffer or a
chain of them.

Fix
---

The clock tree stage stitches every chain again once the tree is built and
propagated (``restitch_scan_chains`` in ``flow/scan.tcl``). The flops of
each domain are grouped by the net that clocks them, the leaves are taken
from west to east and cut into chains of equal length, and within a chain
the leaves go in bands of 10 ps of clock arrival, latest band first. Port
buffers stay, no chain crosses a clock, and no chain ends on a
synchronizer's first stage. Chain lengths: 551 on each lane chain, 1,358 or
1,359 on each core chain.

The first version took the leaves by location alone. Counting the shift
paths behind hold buffers on its clock tree database showed that none joined
two flops of one leaf and 423 joined two leaves, so the bands of arrival
followed. The leaf order of a band still costs a buffer wherever a later
leaf follows within 10 ps, because the 5% derates on the unshared part of
two leaves' paths are larger than the margin of a bare shift path (17 to
23 ps at FF between flops of one leaf).

``scan_en`` was false-pathed in the flow and held constant in both sign-off
modes, and repair had strung its fanout into a chain of dozens of
buffers, each loading the next. Freed and timed in ``shift`` on the third
run's database, it missed setup by 3.1 ns at SS (407 endpoints) and hold by
108 ps. The placement stage now builds a tree for it (``build_enable_tree``,
1,276 buffers on four levels for 18,681 pins, where 1,488 buffers of
synthesis and repair stood), and the crossing bounds of the SDC start at the
sending clock's registers, since a bound from the clock itself also caught
``scan_en`` (setup -506 ps to a synchronizer's SE pin).

Clock tree stage
----------------

Runs of ``flow/cts.tcl`` on the third run's placement (same netlist):

.. list-table::
   :header-rows: 1

   * - run
     - cells after the tree
     - hold buffers
     - on SI pins
     - in chains of hold buffers
     - SS setup, FF hold
   * - third whole run, chains by location
     - 97,748
     - 10,914
     - 7,318
     - 2,545
     - +11.0 ps, +9.7 ps
   * - chains by leaf and location
     - 89,781
     - 2,947
     - 434
     - 1,335
     - +10.5 ps, +9.7 ps
   * - chains by leaf in bands of arrival, scan_en tree
     - 89,410
     - 2,782
     - 348
     - 1,248
     - +10.7 ps, +9.8 ps

Global route of the last version: no overflow, 773,850 um of wire against
773,069 um in the third run, 89,530 cells, +10.2 ps setup at SS and +10.0 ps
hold at FF. ``shift`` on that database (our own OpenSTA session, placement
parasitics): setup +320.5 ps at SS, hold +16.7 ps at SS and +9.1 ps at FF.

Whole run
---------

The fifth whole run (commit fc75527, runs/signoff.rst) took the chains and
the tree through routing and the ECO. ``scripts/hold_buffers.tcl`` on its
final database, against the third run's:

.. list-table::
   :header-rows: 1

   * - load of a hold buffer
     - third whole run
     - fifth whole run
   * - scan input (SI)
     - 7,705
     - 417
   * - another hold buffer
     - 2,831
     - 1,368
   * - other buffers
     - 273
     - 296
   * - macro inputs
     - 440
     - 432
   * - flop data pins
     - 346
     - 368
   * - other cells
     - 662
     - 677
   * - hold buffers in all
     - 11,691
     - 3,166
   * - cells after the flow
     - 98,530
     - 90,006

Hold slack at FF stayed at +7.2 ps (+8.7 ps in the third run) and setup at
SS at +28.5 ps (+29.0 ps). Power is not comparable between the two runs,
since the fifth takes the activity over the workload's steady window only
(69.6 mW, against 60.1 mW as a run average in the third). The 417 buffers on
scan inputs sit where a chain passes from one leaf to another within the
same 10 ps band, and the functional hold buffers are as before.

In ``shift`` the same run gives ``scan_en`` +2,770.7 ps of setup at SS
(to a lane clock gate's SE) and +79.7 ps of hold at SS and +39.2 ps at FF
(to a Farrow FIFO flop's SE), in our own sessions with the committed SDC
and the final SPEF. The delay stage ahead of the tree added no buffer.
