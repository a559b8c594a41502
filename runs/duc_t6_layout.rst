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
23.2% of the resources with no overflow on any layer (820,452 um of wire).
