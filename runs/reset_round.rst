Release 1.4 round: bus data in core reset
=========================================

Release 1.4 mends the converter bus at the entry of a core reset on both
levels. The change is patched into each level's released layout by an ECO
round, in ``build/duc_eco/`` and ``build/duc_t6_eco/`` (``make LEVEL=duc
round``, ``make LEVEL=duc_t6 round``), with the rest of the layout held.

Failing bench run
-----------------

The interface note (Converter bus) asks that a slot without a live sample
carries ``dac_i`` = ``dac_q`` = 0, and (Resets) that a core reset stops
every channel. In ``rtl/out_stage.sv`` of releases 1.0 to 1.3 the port
registers of ``dac_valid`` and ``dac_channel`` take the unit's synchronous
reset, while ``dac_i`` and ``dac_q`` have none and load from ``slot_live``.
At the edge at which ``dac_valid`` falls, ``slot_live`` still shows the
state before the same edge resets it, so the bus carries one slot with
``dac_valid`` = 0 and the sample that was due.

The new bench run ``test=core_reset_bus`` asserts ``core_rst_n`` four times
amid traffic on all four channels, 0.2 ns after a rising edge and each time
in another slot of the rotation, and checks every empty slot from the fall
of the reset until all four channels produce again. The bus monitor of the
other runs leaves out the first 32 cycles after the fall. On the released
function (``designs/duc_start.json``) it fails once in each reset, two
cycles after the fall:

.. code-block:: text

   FAIL  test=core_reset_bus,seed=12     0.7 s  17us
         BENCH FAIL at 3065.410 ns: dac_valid 0 with data (-284, 1834) on dac_channel 0 in core reset, slot 2 of the last rotation
         BENCH FAIL at 6210.820 ns: dac_valid 0 with data (-6436, -4872) on dac_channel 0 in core reset, slot 3 of the last rotation
         BENCH FAIL at 9596.230 ns: dac_valid 0 with data (1808, 5082) on dac_channel 0 in core reset, slot 0 of the last rotation
         BENCH FAIL at 12973.170 ns: dac_valid 0 with data (10672, 2966) on dac_channel 0 in core reset, slot 1 of the last rotation
         BENCH FAIL (4 errors)

``duc_t6``'s released function fails the same way in each reset (with
other samples), besides the ``ID`` check of release 1.2's package. On the
new RTL the run passes on both levels, and checks 10,343 empty slots, 1,607
of them with ``core_rst_n`` low.

The change
----------

``dac_i`` and ``dac_q`` now load their sample only while ``slot_live`` holds
and the unit is out of reset, so the data take the reset at the same edge
as ``dac_valid``. The other port registers were read for the same fault:

.. list-table::
   :header-rows: 1

   * - port
     - registers and reset
     - change
   * - ``dac_i``, ``dac_q``
     - loaded from ``slot_live``, no reset
     - qualified with the reset
   * - ``dac_valid``, ``dac_channel``
     - the output stage's reset
     - none
   * - ``rb_valid``, ``rb_data``
     - both registers take the read-back FIFO's reset at the same edge;
       ``rb_valid`` is also masked from the fall of ``core_rst_n``
     - none
   * - ``scan_out``
     - tied low in the RTL, chains stitched in layout
     - none

``rb_data`` keeps its last beat for two edges after ``core_rst_n`` falls,
while ``rb_valid`` is already 0. The read-back rule asks only that no beat
moves in reset, and says nothing of ``rb_data`` without ``rb_valid``.

Both levels' released functions stay buildable: ``designs/duc_start.json``
(new) and ``designs/duc_t6_start.json`` list ``rtl/out_stage_start.sv``,
the output stage of releases 1.0 to 1.3, in place of ``rtl/out_stage.sv``.
Their syntheses equal those of commit 625125b (release 1.3) byte for byte
(``1_synth.v`` SHA-256 ``fcfcd96707ecf9d7`` for ``duc`` and
``09a365e2883bff57`` for ``duc_t6``, the latter as in release 1.2).

Comparison
----------

The comparison of release 1.3 matched each register's next-state cone by
structure in the generic netlists. With this change yosys rebalanced wide
AND trees and swapped operands in cones that the change does not reach, so
95 registers of ``duc`` (39 of ``duc_t6``) differed in structure, among them
``cmd_valid``, ``rd_avail``, ``u_out.line_data_q`` and parser state. The
comparison now also runs ``equiv_make`` and ``equiv_simple -seq 1`` on both
generic netlists (``flow/eco_equiv.tcl``), and a register counts as changed
only if an unproven signal reaches it within the clock cycle. Proofs of
``equiv_simple`` rest on the signals matched around them, so every register
forward of an unproven one counts, and an equivalence netlist without
``$equiv`` cells stops the stage.

.. list-table::
   :header-rows: 1

   * - level
     - differ in structure
     - unproven signals
     - changed registers
     - patch cells
     - leaves
   * - ``duc``
     - 95
     - 32 of 105,140
     - 32 (``dac_i``, ``dac_q``)
     - 258
     - 136 registers
   * - ``duc_t6``
     - 39
     - 33 of 113,664
     - 33 (``dac_i``, ``dac_q``, ``u_regs.push_data_q[13]``)
     - 350
     - 175 registers

The 32 unproven signals are the synchronous reset inputs of the data
registers, which were ``slot_live`` and are now ``slot_live`` and not
reset. The comparison took 237 s for ``duc`` and 312 s for ``duc_t6``.

``duc_t6``'s round is release 1.3's round run again from release 1.2's
layout with this change added to its function: the patch carries the
``ID`` cone and the data cones, and the hold margin of 12 ps and the 920
spares stay. ``duc`` gets its first round, without spares, and
repairs hold only below 5 ps, under the +7.2 ps that its start holds at FF,
so that the patch alone is repaired.

Patch stage
-----------

The first try on ``duc_t6`` stopped in the sweep with a corrupted heap
(``malloc_consolidate(): unaligned fastbin chunk detected``). The 32 data
cones share gates, so the sweep put a net on its work list once for each
swept gate that read it, and touched it again after destroying it. The work
list now holds net names.

On the development builds, at 8 threads, both rounds ended with no router
violation in one try (``eco: 0 violations left after 1 tries``), and no
start cell was resized:

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc``
     - ``duc_t6``
   * - fill cells taken out
     - 562,497
     - 582,226
   * - patch cells, gates swept
     - 258, 195
     - 350, 213
   * - hold buffers in ``func``, in ``shift``
     - 0, 0
     - 267, 11
   * - spare cells
     - none
     - 920 in 40 clusters
   * - nets given up and routed again
     - 431
     - 1,299
   * - patch stage
     - 978 s, 21.3 GB
     - 1,142 s, 22.2 GB
   * - cells after the final stage
     - 90,069
     - 95,569
   * - setup at SS, hold at FF (final stage)
     - +28.5 ps, +7.2 ps
     - +28.1 ps, +11.1 ps

``duc``'s start held at FF by +7.2 ps before the patch as the round times it
(with the start's SPEF), so its 5 ps margin added no buffer. ``duc_t6``'s
hold repair and spares match release 1.3 in every count.

``signoff run --only`` on both development builds passed ``frozen`` (7 of
7), ``equiv`` (6 of 6, 138 s and 151 s), ``lvs``, ``parasitics``,
``routing``, ``slack``, ``corners``, ``clocks``, ``crossings``,
``structure``, ``size`` and ``gatesim`` (24 of 24, with the new bench run at
gate level). ``duc_t6``'s hold goal read 0.011145 ns and setup 0.028147 ns.

The LEF abstracts came out byte-equal to the committed ones on both levels.
The Liberty models moved at the converter bus ports, whose registers the
round rewired, and at a few scan and frame inputs, by at most 3.6 ps:

.. list-table::
   :header-rows: 1

   * - model
     - ``duc``: tables moved by 0.5 ps or more
     - ``duc_t6``
   * - ``func`` at SS
     - 72 of 961 (``dac_q`` up to +3.6 ps, ``dac_frame`` setup +2.1 ps)
     - 50 of 961 (``dac_valid`` +2.9 ps, ``dac_i`` -1.4 to +2.3 ps)
   * - ``func`` at FF
     - 50 of 961 (``dac_q`` up to +2.0 ps)
     - 34 of 961 (``dac_valid`` +1.5 ps, ``dac_i`` up to +1.2 ps)

The models under ``views/`` were renewed from these builds (``make
update-views``), and the planted faults on the final database were run
again on them: the clock leaf fault now reads a skew of 159.9 ps on
``duc`` and 167.8 ps on ``duc_t6`` (159.2 and 166.9 ps before; the cause of
the change was not traced), and the SLVT, Gray bus and scan order faults
read as before. The ``says`` lines of the two clock faults
were set to the new figures.

Release runs
------------

Both levels' release runs at 6a4b350 gave SIGNOFF PASS with ``--release``
(``duc``: 32 passed, ``frozen`` judged for the first time; ``duc_t6``: 32
passed), and every own check passed on the same builds (runs/signoff.rst,
section Release 1.4 runs). Their rounds equal the development rounds byte
for byte.
