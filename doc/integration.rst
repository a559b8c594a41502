Ruddock-DUC integration notes
=============================

These notes are for the chip team that places ``duc`` four times on the
front-end chip, one per antenna pair. The ports, registers and behaviour are
in the interface note, and the derivations in the plan and the DSP notes.

Views
-----

``make signoff`` builds every view from a clean checkout into ``build/duc/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - state
   * - GDS
     - ``build/duc/6_final.gds``
     - ``make gds``, streamed from the final DEF with the kit's layer map
   * - scan-inserted netlist
     - ``build/duc/6_final.v``
     - ``make final``, without filler and tap cells
   * - placed and routed database
     - ``build/duc/6_final.odb``, ``build/duc/6_final.def``
     - ``make final``
   * - constraints
     - ``constraints/duc_func.sdc``, ``constraints/duc_shift.sdc``
     - committed
   * - abstract and timing model
     - ``build/duc/duc.lef``, ``build/duc/duc_SS.lib``, ``build/duc/duc_FF.lib``
     - ``make views``, one corner per session from the final database
   * - parasitics
     - ``build/duc/6_final_SS.spef``, ``build/duc/6_final_FF.spef``
     - ``make final``

The SRAM macros have no layout in the kit, so their cells are empty in the
GDS and the chip streams the real macros in their place. Their timing rests
on a typical view that every corner reads, so each figure that involves them
is an estimate. The kit has one set of extraction rules, and the two SPEF
files hold the same extraction. The timing models are written with ideal
port drivers, so the top adds its own.
   * - Gray bus report
     - ``build/duc/reports/gray_report.txt``
     - ``scripts/gray_report.tcl``

Clocks
------

``core_clk`` enters on the east edge and the four lane clocks on the west
edge, each next to its own lane pins. The five clocks are asynchronous to
each other. Inside the block the core tree is held to 350 ps of insertion
and the lane trees to 300 ps, each with at most 80 ps of skew.

Port budgets count from the mean clock arrival at the port registers, as the
SDC states with ``at_mean_arrival``. The chip must balance ``core_clk`` to the
``dac_*`` and ``rb_*`` registers, not to the clock pin, and each interface's
port registers stay within 30 ps of their mean. The budgets outside the
block are 612 ps for the converter bus and ``dac_frame``, 424 ps for the
read-back port and 2.0 ns for the lane inputs.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released on its own clock. A lane reset alone drops alignment and restarts
every channel, and the core's registers keep their values. A core reset
returns every register to its reset value. The exact release edges are in the
interface note, section Resets.

Scan
----

The block has sixteen chains, stitched by location after placement.
Chains 0 to 3 hold one lane domain each, and chains 4 to 15 the core domain,
so no chain crosses a clock and no lockup latch is needed. ``scan_en`` drives
the test enable of every clock gate. The scan flops have only an inverting
output, so each chain inverts at every flop. The reset synchronizer flops
assert asynchronously and stay out of the chains. The chain order is in
``build/duc/reports/scan_chains.tsv``.

Both modes hold ``scan_en`` constant, so neither constraint file times it,
and the flow leaves it out of timing repair. The chip must time ``scan_en``
from its own source to every scan flop and clock gate, with as many shift
cycles as its tester allows for the change.

Power
-----

The block's supply pins are its M9 straps. Signals route on M2 to M7. The
static IR drop is held to 3% of 0.63 V per rail with VDD and VSS bumps
alternating on a 50 um pitch over the block and 1.5 mW per 256x64 macro and
1.0 mW per 64x64 macro. The chip's own drop from the bumps to the M9 straps
comes on top of this and must be budgeted at the chip level.

Size
----

TAPS, the taps per Farrow branch, is 4. The first synthesis showed that the
design is near 85,000 placed cells at any TAPS, against the estimate of
48,000, and four comes nearest. The core is about 239 x 160 um.
