Clock tree: insertion delay and macro clocks
============================================

The first clock tree missed the core insertion and skew targets by far and
left hold at the SRAM inputs beyond repair. Three runs of ``flow/cts.tcl`` on
the placed database of commit ``374a32a`` (placement estimate of the wires,
clock wires on M5) settled the tree. Each took about seven minutes.

Run 1: LVT tree, macros on the wrong leaves
-------------------------------------------

The tree used LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with the builder's own
leaf clusters of ten sinks. The SRAM clock pins were taken off the net before
the tree and put back on the nearest leaf whose name ended in ``core_clk``.
The builder gives the clock gates a tree of their own under that name, so the
macros landed on gate-tree leaves up to 109 um away::

   cts: u_buf0.u_bank0.u_ram/clk on clknet_leaf_5_core_clk, 109.2 um from its buffer
   [INFO CTS-0102]  Path depth 6 - 7
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11569 hold buffers.

The register tree was six to seven levels deep, and the first flop saw the
clock at 376 ps at SS.

Run 2: SLVT buffers, register-tree leaves
-----------------------------------------

We moved the tree to SLVT buffers with leaf clusters of 20 and put each macro
clock pin on the nearest leaf that reaches the port through buffers alone.
The tree had 421 leaves instead of 995, but the late arrival at SS still ran
from 340 to 440 ps. Two causes showed in the paths:

- The port driver that the SDC sets (``BUFx2``) charged 24 fF of wire from
  ``core_clk`` to the tree roots, 102 ps at SS.
- A macro clock pin loads 25 fF. Leaf 377 drove 22 pins and two of them, 66 fF
  in all, and its macro was clocked 85 ps after the gated flops that feed it
  at FF. Hold stayed 77 ps short there after 8,727 buffers.

Run 3: buffered macro clocks, roots at the ports
------------------------------------------------

Each macro clock pin now gets its own ``BUFx12`` next to the pin, fed from the
net above the nearest register-tree leaf, and the tree roots move next to
their clock port so that the long wire hangs on them. The port delay fell from
102 to 7 ps at SS. One pass of hold repair still left the 64x64 inputs 49 ps
short at FF (RSZ-0064), and a second pass mended them (+16.4 ps on the worst
pin), so the flow runs two.

.. list-table:: Clock trees at SS, placement estimate (``scripts/clock_report.tcl``)
   :header-rows: 1

   * - run
     - core first / mean / last arrival
     - core skew
     - lane skew
     - hold buffers
     - FF hold after repair
   * - 1
     - 376 / 410 / 655 ps
     - 278 ps
     - 9 to 10 ps
     - 11,569
     - -248 ps
   * - 3
     - 265 / 296 / 319 ps
     - 54 ps
     - 6 to 7 ps
     - 8,571
     - -49 ps, +16 ps after a second pass

Run 2 was judged from its paths and a histogram of late arrivals, and has no
row of its own. Every figure here rests on the placement estimate and on the
typical-only SRAM views, so it is an estimate until the routed database is
extracted.
