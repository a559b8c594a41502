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
