Routing and the hold ECO
========================

Global and detailed routing of the clock-tree database closed without
overflow and without violations on the first attempt. Extraction then showed
hold 5 ps short at FF, which the ECO stage repairs on the routed database.

Global route
------------

M2 and M3 keep more of their tracks in reserve than the platform's quarter
(0.35 and 0.30), because pin access crowds them. Global route took 20 s and
left no overflow, with M2 the busiest layer::

   M2              654087        343197           52.47%             0 /  0 /  0
   M3             1030448        364693           35.39%             0 /  0 /  0
   M4              860648        211136           24.53%             0 /  0 /  0
   Total          4710820       1038240           22.04%             0 /  0 /  0

The routed wires took setup at SS from +10.1 to -23.0 ps (216 endpoints).
Repair between incremental routes resized 79 cells and added 333 hold
buffers, and ended at +10.0 ps for setup at SS and +10.0 ps for hold at FF.

Detailed route
--------------

The router converged in five passes (22,547, 2,777, 1,463, 35 and 0
violations) in 27 minutes on eight threads, with a peak of 18 GB. It left
605,333 um of signal wire and 1,011,052 vias.

Extraction of the routed database gave these figures, with both corners on
the kit's one set of extraction rules:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - hold WNS
     - hold TNS
   * - SS
     - +27.8 ps
     - +2.1 ps
     - 0
   * - FF
     - +202.0 ps
     - -5.0 ps
     - -5.6 ps

Hold ECO
--------

``flow/eco.tcl`` reads the extracted parasitics, repairs hold with the flow's
10 ps margin between incremental global routes, and routes again the nets
that changed. The first attempt added 160 hold buffers, then stopped in
detailed routing on a net that it had not touched::

   [ERROR DRT-1231] Pin u_regs.u_rb_fifo.entry_q\[5\]\[0\]$_DFFE_PP_/SE does not have access point

A new buffer stood next to that flop, and the router did not look for a new
way into a pin whose net kept its wires. The second attempt also routed again
every net of a cell within half a micron of a new or resized one, 11,851 nets
in all (a first version of that rule marked 5 um bins and sent 50,373 nets
back, and was stopped). It came down from 15,875 to 805 violations in two
passes and stopped in the third on a pin whose net had kept its wires::

   [ERROR DRT-1231] Pin chan_step\[65\]$_DFF_P_/D does not have access point

A third attempt with the same rule went through 12,586 and 445 violations
and stopped on the same pin in its second pass. The hold ECO is therefore
still open, and the routed database ``5_route.odb`` (0 violations, -5.0 ps of
hold at FF on two endpoints) is the best one.

The stage now destroys every signal and clock wire after the repair and
routes the whole block again from the updated guides. That version added
160 hold buffers and routed clean in 33 minutes (19.9 GB), and the final
stage then measured +27.4 ps of setup at SS and +7.1 ps of hold at FF. The
whole signoff runs use it (runs/signoff.rst).

Final views without the ECO
---------------------------

``flow/final.tcl`` and ``flow/gds.py`` were run on a copy of ``5_route.odb``
in place of the ECO's database. Filler needs every flavour, or the placer
stops (``DPL-0050 No fillers found for RVTN``), and the stage now gives it
all three. The database, DEF, netlist, SPEF and a GDS of 160 MB were written,
with the two macro masters left empty as black boxes. ``check_antennas``
found no violation. The clock trees measured on the extracted views:

.. list-table:: ``scripts/clock_report.tcl`` and ``flow/port_registers.tcl``, extracted
   :header-rows: 1

   * - clock
     - SS first / last arrival
     - SS skew
     - FF skew
     - port registers from their mean
   * - ``core_clk``
     - 263 / 325 ps
     - 62 ps
     - 57 ps
     - 6.9 ps (converter), 6.1 ps (read-back)
   * - lane clocks
     - 149 / 159 ps
     - 5 to 9 ps
     - 6 to 8 ps
     - 2.8 to 5.6 ps

A signoff run on these views, with a scratch configuration, then found the
IR drop five times over its limit (runs/power_grid.rst).
