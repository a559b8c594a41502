Layout of ``duc_t6``
====================

The derivative was taken from synthesis to GDS with the flow of ``duc``
(``make LEVEL=duc_t6 ...``, 8 threads) on its own outline of
245.160 x 164.160 um (runs/first_synthesis.rst). Nothing in the flow was
changed for it but the outline in ``flow/duc_t6.tcl``.

Placement
---------

The placement report at SS in ``func`` (parasitics estimated from
placement, ideal clocks), beside the same stage of ``duc`` at its first
placement:

.. code-block:: text

   setup WNS        12.7 ps
   hold  WNS        17.2 ps
   cells            89258 (macros, taps and fill aside)
   flops            19096
   cell area        14701.1 um2
   utilization      54.4 % (cells, taps and macros over the core)

The worst paths are those of ``duc``: the saturating counters of
``config_regs`` (+12.7 ps) and the half-band scheduler's choice (+14.2 ps).
The wider resampler does not set the clock. Its worst endpoint is the
Horner step register of part 0, +93.7 ps, reached from a carry register of
the branch sum through 19 cells in 791 ps:

.. code-block:: text

   u_farrow.gen_part[0].u_branch0.tree_carry[7]$_DFF_P_/QN    70.3
   ...
   u_farrow.gen_part[0].coef0[18]$_DFF_P_/D                   791.4
   slack (MET)                                                  93.7

The output stage's gain multiplier follows at +105.9 ps. No RTL change was
needed for the derivative. The placement picture shows the macros of
``duc`` in the west half, with the logic spread evenly over the rest, and
no empty or crowded area beside the 64x64 column.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
     - overflow
   * - clock tree
     - +10.1 ps
     - +9.8 ps
     - 93,890
     - not routed
   * - global route
     - +11.0 ps
     - +6.4 ps
     - 94,082
     - 0

The core tree reached 302.3 ps mean insertion and 68.0 ps skew at SS
(46.5 ps at FF), and the lane trees at most 8.5 ps of skew, all with
parasitics estimated from placement (reports/4_cts.clocks.txt). The
converter bus registers lie within 1.1 ps of their mean, and the read-back
registers within 3.9 ps. The clock tree stage needed no delay ahead of the
``scan_en`` tree (62.3 ps of shift hold through it). Global routing used
23.2% of the resources with no overflow on any layer (820,452 um of wire):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              680615        356220           52.34%             0 /  0 /  0
   M3             1070625        374981           35.02%             0 /  0 /  0
   M4              893995        223167           24.96%             0 /  0 /  0
   M5              909035         80930            8.90%             0 /  0 /  0
   M6              656698         70670           10.76%             0 /  0 /  0
   M7              582002          6096            1.05%             0 /  0 /  0

We also drew a map of the wire demand of the clock-tree database, each
net's half perimeter spread over its box in 5 um tiles, for both levels.
Both have their densest tiles at the waist just east of the 64x64 column,
between its two stacks, where the buffer read paths, the half-band engine
and the resampler meet (x 120 to 130 um, y 75 to 105 um in ``duc_t6``). The
densest tile of ``duc_t6`` asks for 1,863 um of wire against 1,575 um in
``duc``, 18% more and about 58% of the tile's M2 to M7 tracks, and the
average tile asks for 606 um against 579 um. Neither map nor the global
route showed a reason to move anything before detailed routing.

Routing, ECO and the first whole run
------------------------------------

Detailed routing ended with 0 violations after 26.7 minutes on 8 threads
(19.9 GB). Extracted, the routed block missed hold at FF by 0.7 ps on two
endpoints (``5_2_eco.before.txt``), as ``duc`` did before its ECO. The ECO
stage found 176 endpoints under its hold margin, inserted 150 hold buffers
and 2 repair buffers, and routed the block again to 0 violations in 29.3
minutes (21.3 GB).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - cells
   * - routed, before the ECO
     - +30.0 ps
     - -0.7 ps
     - 94,082
   * - final (flow's extraction)
     - +29.7 ps
     - +5.6 ps
     - 94,234

``make LEVEL=duc_t6 signoff SIGNOFF_ARGS=--record`` then ran on that build,
in the working tree that was committed as 97bcca9 and with the views of
the same build:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 667 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  routing      5 of 5 items passed, 1528 s
   PASS  faults       4 of 4 items passed, 35 s
   SIGNOFF PASS duc_t6: 30 passed; not applicable: frozen, antenna, levels, record

Every own check passed on the same build, and its figures are the first
``duc_t6`` rows of ``runs/signoff.csv``. The six planted faults that run only
at a release were not judged in this run. Their lines were measured by
hand on copies of the final database and hand-off views, each with its own
check: SLVT 34.7%, core skew 166.9 ps at SS, Gray delay 1088.5 ps on
``lane1.rd_gray``, chain 7 out of order at position 99, the abstract open
from y = 163.589 um, and the shift model without its ``scan_en`` arcs.
signoff judged all ten in the release 1.2 run and caught each
(runs/signoff.rst, section Release 1.2 runs).

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc`` (release 1.1)
     - ``duc_t6`` (first whole run)
   * - setup slack, worst mode and corner
     - +28.5 ps
     - +29.7 ps
   * - hold slack, worst mode and corner
     - +7.2 ps
     - +5.0 ps
   * - cells after the flow
     - 90,006
     - 94,234
   * - cell area
     - 14,773 um2
     - 15,386 um2
   * - power at SS, steady window (estimate)
     - 69.6 mW
     - 72.7 mW
   * - static IR drop VDD, VSS (estimate)
     - 2.32%, 1.86%
     - 2.30%, 2.10%
   * - hold buffers
     - 3,166
     - 3,120
