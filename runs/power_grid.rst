Static IR drop and the supply grid
==================================

A signoff run of the logic, layout and timing checks on the final views
without the ECO (the row "final views without the ECO" in runs/runs.rst,
with a scratch configuration that pointed ``files.odb`` and ``files.gds`` at
them) failed the ir check on both rails::

   FAIL  ir           0 of 2 items passed, 873 s
           fail drop/VDD: 15.737 % (at most 3), 99.1 mV at u_hb.u_line3.u_macro (118.14, 15.024)
           fail drop/VSS: 10.012 % (at most 3), 63.1 mV at u_hb.u_line3.u_macro (118.14, 15.024)

Cause
-----

The workload drew 101.9 mW at SS, of which the twelve SRAM macros took
63.5 mW. Their Liberty views charge 1.345 pJ on each edge of each clock pin,
whether the macro is enabled or not, and the specification adds 1.5 mW per
256x64 macro and 1.0 mW per 64x64 macro on top. In the workload a 256x64
bank is enabled in 1.2% of cycles, and a 64x64 macro reads in 28% and
writes in 8%, so almost all of that power was drawn on idle edges.

Each bump feeds the grid at one 1.6 um square on an M9 strap. M8 and M9
have 0.4 ohm a square, so the current spreads from that square through a
thin sheet. The drop map showed at least 41 mV even at cells next to a
bump, which is that spreading rather than any local weakness.

Experiments
-----------

``scripts/ir_experiment.tcl`` rebuilt the grid on the same routed database
and solved one rail, with the instance power of that signoff run
(``power/instances.tsv``) and the same feed points. Worst drop of VSS unless
marked:

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop
   * - as built: M7 every 10.8 um, M8 and M9 1.6 um straps every 25 um
     - 15.74% VDD, 10.01% VSS
   * - new grid (below), VDD
     - 3.27%
   * - new grid
     - 3.60%
   * - new grid with ideal M8 and M9
     - 0.83%
   * - new grid with M7 every 10.8 um
     - 4.41%
   * - new grid with SRAM M5 straps every 2.7 um
     - 4.09%
   * - M8 and M9 as built, M7 and SRAM straps as in the new grid
     - 7.94%
   * - new grid, macro clock power scaled to the enables' duty, VDD
     - 1.96% (60.5 mW)
   * - new grid, macro clock power scaled to the enables' duty
     - 1.82%

Fixes
-----

- M8 and M9 straps are 2.0 um wide (the layers' maximum) and 1.2 um apart
  (the wide-metal spacing is 1.0 um), a pair every 6.4 um. M7 has a pair
  every 5.4 um, and the SRAM macro grids have M5 straps every 1.35 um.
  Each bump's feed point is the centre of its net's M9 strap nearest the
  bump, which the floorplan writes to ``reports/bumps.txt``.
- The grid alone leaves about 3.3 to 3.6%. Each macro clock now runs
  through a clock gate on its enable (``ce``, or ``ren`` and ``wen``), with
  ``scan_en`` as its test enable. This changes the RTL after the freeze, on
  the reason of this report. The clock tree stage hangs each gate where the
  macro clock pin hung before, with the macro clock buffer behind it.

The last two rows are estimates: the macro power was scaled by hand, and
signoff's power and ir checks on the gated layout give the figures
(runs/runs.rst). The change had no review beyond this record. The bench,
the unit testbenches, the X and latency checks, coverage and the mutants
passed on the gated RTL at commit 1ff1c01 (mutants: the same three
survivors as before).
