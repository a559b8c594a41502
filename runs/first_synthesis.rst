First synthesis and the choice of TAPS
======================================

The first synthesis of the full design ran at the planned TAPS = 6 with
``make synth`` (flow/synth.tcl, LVT mapping at SS) and gave far more cells
than the plan's estimate of 48,000:

.. code-block:: text

       91088 1.98E+04 cells
       Chip area for module '\duc': 19765.788080
     of which used for sequential elements: 5516.284680 (27.91%)

A synthesis of each unit alone with the same generic script showed where the
cells are. The resampler is more than half of the design, and most of its
cells are the branch multipliers and the four input FIFOs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (generic gates)
     - flops
   * - ``farrow`` at TAPS = 6
     - 50,762
     - 7,764
   * - ``hb_engine``
     - 22,694
     - 3,636
   * - ``config_regs``
     - 5,634
     - 1,459
   * - ``out_stage``
     - 3,483
     - 383
   * - ``lane_rx`` (one of four)
     - 1,852
     - 642
   * - ``chan_buffer`` (one of four)
     - 1,398
     - 819

The plan priced a general multiplier at 900 cells and a tap at 2,000. With
this flow a general multiplier is about 1,900 cells, and the flops alone are
over 18,000. No choice of TAPS reaches 48,000, so TAPS is the value in 4 to 8
that comes nearest, which is 4. Nothing was removed from the function to
reduce the count.

.. list-table::
   :header-rows: 1

   * - TAPS
     - synthesized cells
     - placed cells
     - setup WNS after placement (SS, func)
   * - 6
     - 91,088
     - 88,022
     - +11.3 ps
   * - 4
     - 86,347
     - 84,937
     - +9.4 ps

The four-tap branches were refitted over the signal band, like the longer
ones, which improved their worst-case error from -25.8 dB (cubic Lagrange) to
-39.2 dB. The channel model's 60 dB tone check misses at four taps (49.7 dB at
61.44 Msps) and stands in the pending list.

First synthesis of ``duc_t6``
-----------------------------

The six-tap derivative was synthesized with the same script
(``make LEVEL=duc_t6 synth``) before its outline was chosen. Its floorplan
stage was then run once with the outline of ``duc``, to read the starting
utilization that the derivative would give in the released core.

.. code-block:: text

       90958 1.98E+04 cells
       Chip area for module '\duc_t6': 19762.361780
     of which used for sequential elements: 5517.451080 (27.92%)

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc`` (TAPS = 4)
     - ``duc_t6`` (TAPS = 6)
   * - synthesized cells (Yosys ``stat``)
     - 86,454
     - 90,958
   * - synthesized area, macros included
     - 19,135.5 um2
     - 19,762.4 um2
   * - cell area after the scan swap
     - 14,063.8 um2
     - 14,719.6 um2
   * - macro area
     - 6,554.2 um2
     - 6,554.2 um2
   * - starting utilization in the released core (239.382 x 159.570 um)
     - 54.0%
     - 55.7%

signoff's size check counts the same netlists as 86,442 and 90,946 cells,
within the 144,000 that the limits' 96,000 allow.

The floorplan check allows 54% plus or minus one point, so the released
outline cannot take the derivative as a drop-in. ``duc_t6`` gets an outline
of its own at 54% and 1.5:1, with the long side west to east and the same
macro arrangement, pin edges and pin order. Its core is 600 rows of
0.27 um by 4,500 sites of 0.054 um:

.. list-table::
   :header-rows: 1

   * - level
     - core
     - die
     - die area
     - starting utilization
   * - ``duc``
     - 239.382 x 159.570 um
     - 241.542 x 161.730 um
     - 39,065 um2
     - 54.0%
   * - ``duc_t6``
     - 243.000 x 162.000 um
     - 245.160 x 164.160 um
     - 40,245 um2
     - 54.0%

The die stays inside the 50 um bump grid of ``duc``, so the 15 bumps and
their feed points on the M9 straps are the same for both levels.
