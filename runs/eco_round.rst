ECO round on ``duc_t6``
=======================

Release 1.3 makes one ECO round on the released database of ``duc_t6``: its
``ID`` value of its own and a hold margin for flat timing at a top, in one
patch with the rest of the layout held, plus spare cells for later
metal-only changes. The round runs after the final stage, in
``build/duc_t6_eco/`` (``make LEVEL=duc_t6 round``), from a copy of the
released database as its start. Release 1.4 runs the round again with the
data reset of the converter bus added to its function, and gives ``duc`` a
round of its own (runs/reset_round.rst).

Failing register test
---------------------

The specification gives ``duc_t6`` the ``ID`` value ``32'h4455_6301`` (tap
count 6 in bits 15:12). The bench builds the expected value from the fields
and the level, and its ``registers`` run fails on release 1.2's RTL (commit
34fdbdb with the new bench), which is the reason for the RTL change after
freeze:

.. code-block:: text

   FAIL  test=registers,seed=7           0.3 s  6us
         BENCH FAIL at 1049.411 ns: register 00000000 reads 44554301, expected 44556301/ffffffff (check 1)
         BENCH FAIL at 1935.999 ns: register 00000000 reads 44554301, expected 44556301/ffffffff (check 1)
         BENCH FAIL at 5749.644 ns: register 00000000 reads 44554301, expected 44556301/ffffffff (check 1)
         BENCH FAIL (3 errors)

On the new RTL the run passes on both levels. The change is in
``rtl/config_regs.sv``, which now reads the value from the level's
coefficient package, and ``model/gen_coeffs.py`` writes it from the fields.
Release 1.2's function stays buildable through
``designs/duc_t6_start.json``, whose package keeps the four-tap value.

Synthesis of both descriptions
------------------------------

The synthesis of ``designs/duc_t6_start.json`` and that of ``duc`` came out
byte for byte those of release 1.2 (``cmp`` against the release 1.2
builds), so the start stages rebuild the released layout from the same
netlist. The LEF abstract of the round, which keeps every start cell in
place, is byte-equal to release 1.2's. The new RTL synthesizes to 91,199
cells against 90,958.

The start stages' files were compared with release 1.2's from fresh
clones: ``make LEVEL=duc_t6 final`` at release 1.2's commit 34fdbdb in one
clone, beside the release run of release 1.3 at 040378a in another, each
with an empty ``build/`` and 8 threads. ``cmp`` found every file equal
byte for byte; the SPEFs differ only in their ``*DATE`` line. The first 16
hex digits of each file's SHA-256:

.. list-table::
   :header-rows: 1

   * - file of ``build/duc_t6/``
     - SHA-256, both builds
   * - ``1_synth.v``
     - ``09a365e2883bff57``
   * - ``2_floorplan.odb``
     - ``51ad5faa7cb5b48c``
   * - ``3_place.odb``
     - ``ceea2259de1bcf8c``
   * - ``4_cts.odb``
     - ``c3ffc9f5cca6fe63``
   * - ``5_1_grt.odb``
     - ``107bb603a98be384``
   * - ``5_route.odb``
     - ``b38619dca9014d2a``
   * - ``5_2_eco.odb``
     - ``4d004d9a11120e6f``
   * - ``6_final.odb``
     - ``a9050b64846c68d2``
   * - ``6_final.def``
     - ``f4e52641a037b9b2``
   * - ``6_final.v``
     - ``f8add5ca6f22e881``

The release run at c7fe5bb, in a third fresh clone, gave the same SHA-256
for every file of the table (runs/signoff.rst, section Release 1.3 runs).

Only the synthesis stamp differs between the two, since the start
description lists its own coefficient package; its netlist is the same.
The rebuild of release 1.2 took 10,596 s to the final database (21.7 GB),
beside the release run.

``flow/eco_compare.py`` finds the registers whose next state changed from
the generic netlists of both descriptions, before technology mapping, where
the two differ only in the changed cone. Of 19,196 registers, clock gates,
macros and output bits, one differs: ``u_regs.push_data_q[13]``, the read
value's bit 13. It then compares the mapped netlists cell by cell by
structure (``build/duc_t6_eco/reports/eco_compare.txt``):

.. list-table::
   :header-rows: 1

   * - cells of the new synthesis
     - with an identical cell in release 1.2's
     - without
   * - inside the changed cone (93, the flop included)
     - 74
     - 19
   * - outside the changed cone (91,106)
     - 40,275
     - 50,831
   * - outside, buffers taken as wires
     - 57,637
     - 27,136

ABC mapped much of the design differently after the one constant changed,
the carry-save trees of the resampler and the half-band multiply-accumulate
units among it, so ``equiv`` has to prove two mappings equal. Before the
patch we ran signoff's ``equiv`` on release 1.2's routed block against the
new synthesis. It took 109 s and left exactly one point unproved:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 109 s
         fail registers: 1 of 18934 registers' next states differ from the synthesised netlist: u_regs.push_data_q[13]

So the different mapping elsewhere costs ``equiv`` little, and the patch
only needs to carry the one cone.

The patch
---------

``flow/eco_cone.py`` copies the fan-in cone of ``u_regs.push_data_q[13]``
from the new synthesis: 92 cells (44 of them BUFx2 fanout buffers) over 39
register leaves, with no port or constant leaf. ``flow/eco_patch.tcl`` takes
the 582,226 fill cells out, adds the cells as ``eco_cell_N`` on nets
``eco_net_N``, connects the register's D pin to the new cone, and sweeps the
gates that drove only the old cone, back to the first gate with another
load: 20 gates, ``_105767_`` to ``_105786_``. No start cell was resized.

Hold repair
-----------

Timed with the start's own SPEF before repair (``7_1_patch.before.txt``):
setup +29.7 ps at SS, hold +15.9 ps at SS and +5.6 ps at FF. At FF (``func``
and ``shift`` alike) 35 endpoints of the start hold by less than 10 ps,
1,781 by less than 15 ps, 12,631 by less than 20 ps and 20,982 by less than
25 ps, so the round repairs to 12 ps: ``repair_timing -hold`` added 267
buffers in ``func`` (313 endpoints) and then 11 in ``shift`` (20 endpoints),
with the shift constraints read over those of ``func``.

Spares
------

40 clusters on an 8 x 6 grid over the core, skipping grid points within
5 um of a macro, each of 23 cells: NAND2x1 2, NOR2x1 2, AOI21x1 2, OAI21x1 2,
AOI22x1 1, OAI22x1 1, AO22x1 1 (the mux: ASAP7 has no 2:1 mux cell, so an
AO22 with an inverter on the select serves), INVx2 3, BUFx2 2, BUFx4 1,
DFFHQNx1 2 and TIELOx1 4, all low-Vt (``_L``). 920 cells, 1.0% of the
block's 95,504. Inputs are tied to the cluster's four TIELO cells, outputs
are open, and each is marked do-not-touch after ``global_connect``. The
hand-off lists them (``spare_cells.tsv``); doc/integration.rst gives the
table.

Routing
-------

The start cells are locked while the hold buffers and spares are legalized,
and only the nets of cells that the round added (866) lose their wires,
besides the nets of the swept gates.

The tries on the development builds:

1. With the nets of the 866 start cells that abut a new cell given up too
   (3,082 nets), the router stopped with DRT-1231 in its second repair pass
   on ``u_regs.header_count_q[11]/SI`` and ``u_farrow.history_q3[23]/SI``:
   nets that the round had not touched, 2.8 and 9.0 um from the nearest new
   cell, in no row run with a new cell. A ``pin_access`` run found an
   access point for every signal pin, and the route failed the same way.
2. Giving up the wires of the named pins' nets and routing again got past
   them, and the next try stopped on
   ``u_hb.g_shadow_half[2].half_q[63]/SE``. The cause beyond ripped-up
   untouched nets was not found. The stage keeps this as a guard, at most
   three tries.
3. With only the 866 nets of new cells given up, the route went from 281
   to 13 to 0 violations in one try, and the stage took 1,254 s in all
   (22.2 GB) against the 1,893 s whole reroute of release 1.2's ECO stage.
   Signoff then found 22 patch nets (``eco_net_*``) open.
4. The patch cells were then legalized before the global routes started.
   The route again ended with 0 violations in one try (1,365, 281, 257,
   12, 0), but signoff found all 92 patch nets open, with ``routing``,
   ``lvs`` and ``parasitics`` failing and every other check passing. The
   cause: ``global_route -start_incremental`` routes again only the nets
   whose pins change after it starts, and the patch cells were connected
   and placed before it, so the router was never given their nets and
   reported no violation for them. In try 3 the 70 nets whose cells the
   later legalization moved were routed.
5. The stage then connected every pin of the patch cells again after the
   incremental global route started, and checked after the detailed route
   that every signal net with two or more pins has a wire
   (``flow/eco_wires.tcl``). The check failed on the database of try 4
   with 92 nets, and it stopped try 5 with the same 92 nets: reconnecting
   pins did not make the router take them, though the route again ended
   with 0 violations.
6. The incremental global route now starts before the patch, so that the
   patch nets are made after its start, as the hold buffers' and the
   spares' nets are, which were routed in every try.

   Try 6 routed from 1,440 to 0 violations in one try, and every signal
   net has a wire. ``signoff run signoff/duc_t6.toml --only
   routing,lvs,parasitics,slack,goals,frozen`` on it: ``lvs``,
   ``parasitics``, ``routing``, ``slack`` and ``frozen`` passed every item
   but one each, which said that nothing fails any more under the pending
   rows of try 4 (the rows were then removed); of ``goals`` the hold goal
   passed (``hold_slack_ns`` 0.011145), and the other goals had no figures
   in a run with ``--only``. Setup +28.2 ps (``setup_slack_ns``
   0.028225). The whole signoff run and the own
   checks have not yet been run on try 6.

Release run at c7fe5bb
----------------------

The release 1.3 run (runs/signoff.rst, section Release 1.3 runs) built the
round from an empty ``build/`` in one make and gave ``SIGNOFF PASS duc_t6:
32 passed``. Its patch matches try 6 in every count: 582,226 fill cells
out, 92 patch cells, 20 gates swept, 0 start cells resized, 267 hold
buffers in ``func`` and 11 in ``shift``, 920 spares in 40 clusters, 866
nets given up, and ``eco: 0 violations left after 1 tries, 866 nets
routed again``. Before repair, with the start's SPEF, hold was +5.6 ps at
FF in both modes; after the round signoff read +11.145 ps at FF in
``func`` and ``shift`` and +17.4 ps at SS, setup +28.225 ps. ``frozen``
passed 7 of 7 (606 s): 1,290 cells added, 20 removed, 0 resized, 0 moved,
1,075 nets with changed wires. ``equiv`` passed 6 of 6 in 402 s, ``rtl``
6 of 6 in 2,504 s. Power 72.725 mW at SS (estimate), against 72.693 mW in
release 1.2. Stage times at 8 threads: synthesis 241 s, comparison 148 s,
patch stage 2,564 s (22.5 GB; its detailed route 25 min 12 s), final
342 s, GDS 27 s, against the 1,893 s whole reroute of release 1.2's ECO
stage. The run at 040378a built the same round with a patch stage of
2,168 s (its detailed route 21 min 22 s).

Figures of try 6 (development build)
------------------------------------

Flow figures after the final stage: setup +28.2 ps at SS, hold +11.1 ps
at FF and +19.0 ps at SS, 95,504 cells, 15,507.9 um2, 56.4%. Hold repair
and spares as in try 4 (267 and 11 buffers, 920 spares). The stage took
2,665 s (22.2 GB) beside a ``make ci`` run, the final stage 342 s and the
GDS 21 s. The four models moved against release 1.2's as in try 4 (145 and
159 of 961 ``func`` tables; at SS from -27.4 to +28.1 ps, at FF from
-12.6 to +12.9 ps).

Figures of try 4 (development build, 92 open patch nets)
--------------------------------------------------------

``make -j 6 LEVEL=duc_t6 signoff SIGNOFF_ARGS="-j 8"`` on the development
build of try 4 gave ``SIGNOFF FAIL duc_t6: 29 passed; failed: routing, lvs,
parasitics``. The open nets carry the one changed register's cone, so these
figures stand only until try 5 is judged:

- ``frozen`` passed against the copied start: ports, pins, pin order,
  outline, placement and clock tree with 0 changes beyond ``except``;
  cells added 1,290, removed 20, resized 0, moved 0, nets rerouted 971.
- ``equiv`` passed in 286 s, ``rtl`` in 1,976 s (beside another run).
- Hold +11.2 ps at FF (``hold_slack_ns`` 0.011153), setup +29.8 ps at SS,
  power 72.72 mW at SS (estimate), 91,187 synthesized cells, cell area
  15,508 um2.
- The goals (die area at most 40,246 um2, hold at least 0.006 ns) and
  ``faults`` (4 of 4 outside a release) passed.
- The LEF abstract came out byte-equal to release 1.2's; the four Liberty
  models moved (doc/integration.rst, section Release 1.3).

Stage times
-----------

On the development build of try 4, beside the release run of ``duc``, at 8
threads: start stages to the final database 2 h 54 min (detailed route
3,780 s, whole ECO reroute 3,919 s, both beside that run); round synthesis
240 s; comparison 142 s; patch, hold repair, spares and route 2,498 s
(22.3 GB; the detailed route 26 min of it); final 356 s; GDS 23 s. The
round's stages on their own in try 3: patch and route 1,254 s.
