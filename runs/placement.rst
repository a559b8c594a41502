Placement of the full design at TAPS = 4
========================================

``make place`` at commit 374a32a (and again in a fresh clone at e843ea9 by
``make ci``, with the same figures) places 84,975 cells and the 12 macros on
a 239.4 x 159.6 um core. The report at SS in ``func``, with parasitics
estimated from placement and ideal clocks:

.. code-block:: text

   setup WNS        16.3 ps
   setup TNS        0.0 ps
   hold  WNS        15.2 ps
   cells            84975 (macros, taps and fill aside)
   flops            18682
   SLVT share       0.0 %
   utilization      55.0 % (cells, taps and macros over the core)

The worst path is the half-band scheduler's choice, from a request register
through the rank and round-robin logic to the row address of the window
load, 17 levels of logic in 861 ps:

.. code-block:: text

   u_hb.u_sched.request_q[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)    85.6
   ...
   u_hb.block_read_rows[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)   860.8
   slack (MET)                                                       16.3

Next are the saturating counters of ``config_regs`` (+18.1 ps), whose 32-bit
increment and saturation fit in one cycle only just. Both are candidates for
a pipeline stage if the clock tree and routing take more than the estimate.
The lane clocks have over 2.6 ns of slack. The shift mode has +474.7 ps.

The earlier run at TAPS = 6 had +11.3 ps with 88,022 cells, and the first run
at TAPS = 4, before the bench fixes in ``lane_align`` and ``out_stage``, had
+9.4 ps. Global placement took 15 minutes on 8 threads. Nothing was tuned
between these runs but the RTL.
