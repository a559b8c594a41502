Ruddock-DUC integration notes
=============================

``duc`` is the four-channel fractional-rate digital upconverter that the
front-end chip places four times, one instance per antenna pair. Each
instance takes its four SerDes lanes and the register read-back on its west
edge and sends one complex sample per core cycle to the JESD204C transport
layer on its east edge. It is one flat block with five asynchronous clocks
and two modes, ``func`` and scan ``shift``. The ports, registers and
behaviour are specified in *Ruddock-DUC interface*, and the floorplan and
clocking in *Ruddock-DUC plan*.

The six-tap derivative ``duc_t6`` is the same block with a longer
resampler, under its own cell name. What differs for the chip is in section
Derivative duc_t6, and everything else in these notes holds for both.
Measured figures are gathered at the end, each with its run.

Views
-----

``make handoff`` collects the views of the final database in
``build/duc_eco/handoff/`` (``build/duc/handoff/`` before release 1.4,
whose ECO round writes the final database into a folder of its own),
together with a list file that names every file in
the folder and the stage that wrote it. The LEF and the four Liberty models
are also committed under ``views/``, and the sign-off holds them equal to
every new build.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block on the kit's layer map, the SRAM cells empty
   * - LEF
     - abstract: outline, signal and supply pins, obstructions
   * - Liberty, ``func`` and ``shift`` at SS and FF
     - timing model of the ports, one file per mode and corner, with the
       clock trees as clock tree path arcs
   * - netlist
     - the scan-inserted netlist of the final database, without filler and
       tap cells
   * - scan chain table
     - chain, clock, ``scan_in`` and ``scan_out`` ports, length, first and
       last flop of each of the 16 chains
   * - SPEF, SS and FF
     - parasitics extracted from the final database
   * - SDC, ``func`` and ``shift``
     - the block's constraints, one file per mode, with the reference
       register of every port budget resolved
   * - Gray bus report
     - every Gray pointer bus, each bit's delay and each bus's spread at SS
       and FF
   * - list file
     - the files of the folder

The kit's SRAM macros have no layout, so their cells are empty in the GDS
and the chip streams the real macros in their place. The Liberty views were
written with ideal port drivers, so the top adds its own.

Each mode and corner has its own set of files. A top-level timing run takes
the Liberty model of the mode and corner, or the netlist with the SDC and
SPEF of the same row.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - Liberty
     - SDC
     - SPEF
   * - ``func``
     - SS
     - ``duc_func_SS.lib``
     - ``duc_func.sdc``
     - ``duc_SS.spef``
   * - ``func``
     - FF
     - ``duc_func_FF.lib``
     - ``duc_func.sdc``
     - ``duc_FF.spef``
   * - ``shift``
     - SS
     - ``duc_shift_SS.lib``
     - ``duc_shift.sdc``
     - ``duc_SS.spef``
   * - ``shift``
     - FF
     - ``duc_shift_FF.lib``
     - ``duc_shift.sdc``
     - ``duc_FF.spef``

The ``func`` models hold ``scan_en`` low, so they have no arc from it, and
the scan ports keep only the arcs that ``func`` leaves. The ``shift`` models
carry setup and hold of ``scan_en`` against every shift clock, setup and
hold of each ``scan_in[c]`` against its chain's clock, and the
clock-to-output of each ``scan_out[c]``. Each model was written from the
final database with its mode's hand-off SDC and the SPEF of its corner.

Placing an instance
-------------------

The outline is 241.542 x 161.730 um (39,065 um2), and the rows lie inside a
1.08 um margin on every side. The block routes its signals on M2 to M7. M8
and M9 carry only the supply grid, and the M9 straps are the supply pins.
The abstract obstructs M1 to M9 over the whole outline, open only at the
pin shapes, so the top routes nothing across an instance and reaches it only
at its pins.

- Orientation. The block was built and checked in orientation N only, with
  the lanes facing the PCS on the west and the converter bus facing the
  transport layer on the east. The IR drop figure also rests on bump
  positions given in the block's own coordinates (see Power).
- Halo. A placement halo of 1.08 um round each instance keeps the top's
  rows as far from the block as the block keeps its own rows from its
  macros. Beyond that, the top needs room on the west, east and south edges
  for the wires to the pins.

The signal pins stand on three edges, and the supply pins cover the top.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, from north to south or west to east
     - position (um)
   * - west
     - M4
     - lane 0, lane 1, read-back (``rb_*``), lane 2, lane 3; each lane band
       with its data, ``laneN_valid``, ``laneN_rst_n`` and ``laneN_clk``
     - y 137.4 to 153.7, 105.0 to 121.4, 72.9 to 88.8, 40.4 to 56.7,
       8.0 to 24.3
   * - east
     - M4
     - ``dac_i``, ``dac_channel``, ``dac_valid``, ``core_clk``,
       ``core_rst_n``, ``dac_frame``, ``dac_q``
     - y 72.0 to 89.7, ``core_clk`` at 80.6
   * - south
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` side by side, chains 0 to 3 under
       the ingress strip and chains 4 to 15 east of the delay-line column;
       ``scan_en`` between ``scan_in[10]`` and ``scan_out[10]``
     - x 2.1 to 22.1 and 124.4 to 239.5
   * - top
     - M9
     - ``VDD`` (39 straps) and ``VSS`` (38 straps), 2.0 um wide, a VDD and
       VSS pair 1.2 um apart every 6.4 um
     - full height, y 1.07 to 160.66

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``core_clk``
     - east edge, middle of the converter bus
     - 1.0625 GHz (941.176 ps)
     - 250 MHz
   * - ``lane0_clk`` .. ``lane3_clk``
     - west edge, in its lane band
     - 195.3125 MHz (5120 ps)
     - 250 MHz

The five clocks are asynchronous to each other in both modes. Inside the
block the core tree is held to 350 ps of insertion and each lane tree to
300 ps, each with at most 80 ps of skew.

The top balances each clock to the block's registers, not to its clock pin.
An edge at the pin reaches the registers after the block's insertion delay,
and the port budgets count from the mean of those arrivals. The clock trees
table at the end gives the insertion and the mean for each clock at SS and
FF. The Liberty views carry the same trees as min and max clock tree paths
on each clock pin, so a top-level timing run with these views sees the
insertion without further data.

Port budgets
------------

Every input and output delay in the SDC counts from the mean clock arrival
at the block's registers. ``at_mean_arrival`` sets each delay against the
clock pin of the register nearest that mean, at every corner. The sign-off
clocks check holds every register on a port path within 5% of its clock's
period of the mean, which is 47.1 ps on ``core_clk`` and 256 ps on the lane
clocks. The release 1.4 runs measured at most 34.8 ps on ``duc`` and
31.4 ps on ``duc_t6`` (``core_clk``, ``func`` at SS), and at most 6.6 ps on
a lane clock. The budgets below are the time outside the block. The time left inside is derived in
*Ruddock-DUC signal processing*, section Port budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block, max and min
   * - converter bus
     - ``dac_*`` out, ``dac_frame`` in
     - ``core_clk``
     - 612 ps, 0 ps
   * - read-back
     - ``rb_data``, ``rb_valid`` out, ``rb_ready`` in
     - ``core_clk``
     - 424 ps, 0 ps
   * - lane inputs
     - ``laneN_data``, ``laneN_valid``
     - ``laneN_clk``
     - 2000 ps, 0 ps
   * - scan chains, both modes
     - ``scan_in[c]``, ``scan_out[c]``
     - the chain's clock
     - 400 ps, 0 ps
   * - scan enable, ``shift`` only
     - ``scan_en``
     - every shift clock
     - 400 ps, 0 ps

The committed SDC finds each reference register with ``at_mean_arrival``,
a procedure of the ``signoff`` command. The hand-off SDC names the register's
clock pin instead, so it reads without that command. A top that times the
block through its Liberty views does not need the SDC.

The reset ports are asynchronous. The wire from each reset port to its
synchronizer is bounded at 700 ps, and removal is not checked, because the
synchronizer releases the reset on a later clock edge.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released inside the block on its own clock. No port accepts a transfer while
the logic behind it is in reset. The release edges are given in
*Ruddock-DUC interface*, section Resets.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - effect
   * - ``core_rst_n``
     - Every register returns to its reset value, every channel stops and
       alignment is lost. ``rb_valid`` falls at once, without a clock edge,
       and the response FIFO empties. ``dac_valid``, ``dac_i`` and ``dac_q``
       are 0 from the second rising edge of ``core_clk`` after
       ``core_rst_n`` falls until the first ``dac_frame`` strobe after the
       release. Each lane drops its words until it has seen the reset end,
       which takes at most 17 lane cycles after ``core_rst_n`` rises while
       the lane clocks run, or 16 lane cycles after the end of the lane's own
       reset when that comes later.
   * - ``laneN_rst_n``
     - Lane N's elastic buffer empties and takes no words, also with the lane
       clock stopped. The core drops alignment, flushes all four lanes,
       restarts every channel and acquires again on the markers that arrive
       after the flush. The flush discards the words that reach the other
       lanes until the core has seen the lane come up, at most 6 core cycles
       after its third rising clock edge after the reset, and then until
       those lanes are empty. The core's registers keep their values.

After either reset the first packet is taken from the frame after the second
marker that arrives after the flush, and it may carry a register read or
write.

The five resets can be released in any order. Lanes whose CDRs lock again
one by one, at times far apart, need no core reset: a lane that comes up
while another is still down keeps its words for the hunt until it holds 14,
and the flush then pops it with the others, so the flush ends at most 24
core cycles after the last lane is seen up.

Scan
----

The block has 16 scan chains, stitched by location after placement. No chain
crosses a clock, so the chains need no lockup latches.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain, release run
   * - 0 to 3
     - ``lane0_clk`` to ``lane3_clk``, one chain each
     - 551
   * - 4 to 15
     - ``core_clk``
     - 1358 (chains 4, 8 and 12) or 1359

- Shift runs every clock at 250 MHz. The scan chain table gives the order of
  each chain from its ``scan_in``.
- The scan flops have only an inverting output, so the data inverts at every
  flop. A chain of even length returns its data uninverted.
- The reset synchronizer flops assert asynchronously and stay out of the
  chains.
- ``scan_en`` drives the scan enable of every scan flop and the test enable
  of every clock gate, including the SRAM clock gates, so every macro sees
  every shift edge.
- In ``func`` the SDC holds ``scan_en`` low, and the chip must hold it low in
  functional operation. In ``shift`` it is timed as an input of every shift
  clock, with 400 ps outside the block. Because ``scan_en`` is free in
  ``shift``, that mode also times the functional paths at 250 MHz, which
  covers a capture cycle at the shift frequency.

The release run times ``scan_en`` in ``shift`` (figures at the end of this
page).

Power
-----

The supply pins are the M9 straps of the pin table above. The static IR drop
was computed with 15 bumps over each instance, VDD and VSS alternating on a
50 um grid from (25, 25) um of the block's origin. Each bump feeds the grid at
one point, the centre of its net's M9 strap nearest the bump. The floorplan
reports these points, and the sign-off takes them as its supply sources:

.. list-table::
   :header-rows: 1

   * - y (um)
     - VDD feed points, x (um)
     - VSS feed points, x (um)
   * - 25
     - 27.68, 123.68, 226.08
     - 75.68, 178.08
   * - 75
     - 72.48, 174.88
     - 24.48, 126.88, 222.88
   * - 125
     - 27.68, 123.68, 226.08
     - 75.68, 178.08

The chip must place each instance so that the chip's bumps stand at these
positions over it, or the drop figure does not apply. The drop is held to 3% of
0.63 V (18.9 mV) per rail at SS. The drops of the chip and the block add, so
if the chip holds the whole path from bump to cell to the same 3%, the top's
share is what the block leaves. The power and IR table at the end gives the
block's drop and that share.

SRAM views
----------

The kit's ``fakeram_256x64`` and ``fakeregfile_64x64`` have a typical
Liberty view only, which every corner reads with a 10% derate instead of 5%,
and no layout. These figures rest on them and are estimates:

- the timing of every path that starts or ends at a macro, at SS and FF,
- the macros' power, and with it the block's power,
- the IR drop, which takes the macros' power from these views and adds the
  specification's 1.5 mW per 256x64 macro and 1.0 mW per 64x64 macro.

DRC and LVS took the macros as black boxes by their LEF pins. With the real
macros' views the chip must time and power the block again.

What was not checked
--------------------

- The DRC deck ran on 85 of the die's 425 windows. Its 126,053 markers lie in
  17 rules that stock blocks break too, and were not judged.
- The kit has no LVS deck. The LVS check traced the GDS's metal and vias to
  the cells' pins and extracted no devices.
- The kit has no antenna rules, so antennas were not checked.
- The kit has one set of extraction rules, so the SS and FF SPEF files hold
  the same extraction. The fast corner differs from the slow one only by the
  cell libraries.
- Crosstalk, dynamic IR drop and electromigration were not analysed.
- Only orientation N was built and checked.
- The area in the Liberty views (21,197 um2) is that of the cells and
  macros. The LEF gives the outline.

Figures of releases 1.0 and 1.1
-------------------------------

The figures below are from the release 1.0 run (``make signoff
SIGNOFF_ARGS=--release`` in a fresh clone at commit 5fe8c02, runs/signoff.rst),
on the routed database with extracted parasitics. The fifth whole run and
the release 1.1 run (commit 2a27910) built the same database byte for byte,
and the release 1.1 run gave the same figures. The release run gave SIGNOFF PASS, with
setup slack +28.5 ps (``func``, SS) and hold slack +7.2 ps (FF).

Clock trees, from ``scripts/clock_report.tcl`` (``func``, propagated, with
the SDC's port drivers). The mean is the arrival that the port budgets count
from. Limits: insertion 350 ps on ``core_clk`` and 300 ps on the lane clocks,
skew 80 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF min / mean / max (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 16,320
     - 261.9 / 283.9 / 322.0
     - 60.1
     - 172.0 / 188.6 / 214.2
     - 42.2
   * - ``lane0_clk``
     - 553
     - 147.8 / 151.5 / 154.6
     - 6.8
     - 91.6 / 94.5 / 100.4
     - 8.9
   * - ``lane1_clk``
     - 553
     - 150.6 / 154.8 / 157.6
     - 7.0
     - 93.5 / 96.8 / 101.8
     - 8.4
   * - ``lane2_clk``
     - 553
     - 150.7 / 155.3 / 159.2
     - 8.5
     - 94.7 / 97.4 / 100.4
     - 5.6
   * - ``lane3_clk``
     - 553
     - 149.8 / 152.9 / 156.8
     - 7.0
     - 92.9 / 95.4 / 101.9
     - 9.0

Port registers, from the sign-off clocks check: the largest distance of a
port register's clock arrival from its clock's mean, against 5% of the
clock's period (47.1 ps on ``core_clk``, 256 ps on the lane clocks).

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - SS
     - FF
   * - ``core_clk``
     - 105
     - 34.9 ps
     - 23.2 ps
   * - each lane clock
     - 537 or 538
     - at most 4.6 ps
     - at most 6.6 ps

``scan_en`` in ``shift``, from our own OpenSTA sessions on the same database
with the committed SDC: setup +2,770.7 ps at SS, hold +79.7 ps at SS and
+39.2 ps at FF, the worst of its 18,681 SE and test-enable pins.

Power and IR drop at SS, on the steady window of the testbench's workload
run (3,376 to 10,907 ns). All figures are estimates, since they rest on the
SRAM views.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - power of one instance
     - 69.6 mW, of which 23.8 mW in the SRAM macros
     -
   * - worst static drop (limit 3%, 18.9 mV)
     - 2.32% (14.6 mV) at (80.30, 117.45) um
     - 1.86% (11.7 mV) at (118.14, 146.54) um
   * - share left to the top
     - 0.68% (4.3 mV)
     - 1.14% (7.2 mV)

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Each lane has a write pointer from its lane clock into the core and a read
pointer from the core into the lane, five Gray-coded bits each. The table is
the report of ``scripts/gray_report.tcl`` on the routed and extracted
database of the release run, in ``func`` with propagated clocks. The
delay runs from the source flop's clock pin to the D pin of the first
synchronizer stage, without clock latency or setup, and the spread is the
longest less the shortest of the five bits. Limits at both corners: delay
700 ps, spread 120 ps. Every bus passes.

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - bits
     - SS delay (ps)
     - SS spread (ps)
     - FF delay (ps)
     - FF spread (ps)
   * - lane 0 write pointer
     - ``lane0_clk``, ``core_clk``
     - 5
     - 108.1
     - 19.4
     - 57.8
     - 11.7
   * - lane 0 read pointer
     - ``core_clk``, ``lane0_clk``
     - 5
     - 142.8
     - 34.5
     - 73.5
     - 17.4
   * - lane 1 write pointer
     - ``lane1_clk``, ``core_clk``
     - 5
     - 138.3
     - 46.6
     - 72.8
     - 24.9
   * - lane 1 read pointer
     - ``core_clk``, ``lane1_clk``
     - 5
     - 139.6
     - 43.3
     - 74.8
     - 21.8
   * - lane 2 write pointer
     - ``lane2_clk``, ``core_clk``
     - 5
     - 142.5
     - 53.0
     - 74.3
     - 27.6
   * - lane 2 read pointer
     - ``core_clk``, ``lane2_clk``
     - 5
     - 134.1
     - 36.3
     - 69.2
     - 15.0
   * - lane 3 write pointer
     - ``lane3_clk``, ``core_clk``
     - 5
     - 145.4
     - 55.6
     - 75.5
     - 28.6
   * - lane 3 read pointer
     - ``core_clk``, ``lane3_clk``
     - 5
     - 136.0
     - 40.0
     - 69.8
     - 16.8

Derivative duc_t6
-----------------

``duc_t6`` has six taps in each Farrow branch where ``duc`` has four, which
keeps the resampler's images 60 dB below a tone at every channel rate
(*Ruddock-DUC signal processing*, section Six-tap level duc_t6). Its ports,
registers, clocks, resets, modes, budgets and behaviour at the ports are
those of ``duc``, and so is the latency from the lanes to the converter
bus: the two extra taps add no cycle, and channel 0 still follows the
``dac_frame`` strobe by four cycles. Since release 1.3 the ``ID`` register
reads ``32'h4455_6301`` in ``duc_t6`` and ``32'h4455_4301`` in ``duc``
(section Release 1.3 of duc_t6). Its views carry the cell name ``duc_t6`` (files
``duc_t6.gds``, ``duc_t6.lef``, ``duc_t6_func_SS.lib`` and so on in
``build/duc_t6_eco/handoff/`` since release 1.3, the ECO round's folder;
``build/duc_t6/handoff/`` in release 1.2; LEF and Liberty also under
``views/``), so both
blocks can stand in one chip library, and instance names inside are those
of ``duc``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc``
     - ``duc_t6``
   * - outline
     - 241.542 x 161.730 um (39,065 um2)
     - 245.160 x 164.160 um (40,245 um2)
   * - core, inside a 1.08 um margin
     - 239.382 x 159.570 um
     - 243.000 x 162.000 um
   * - cells after the flow, cell area
     - 90,006, 14,773 um2
     - 94,234, 15,386 um2
   * - power at SS, steady window (estimate)
     - 69.6 mW
     - 72.7 mW
   * - setup and hold slack, worst mode and corner
     - +28.5 ps, +7.2 ps
     - +29.7 ps, +5.0 ps

The six-tap resampler needs 656 um2 more cells, so ``duc_t6`` has its own
outline, 3.6 um wider and 2.4 um taller, at the same 54% starting
utilization and 1.5:1. The macros, pin edges and pin order are those of
``duc``, at positions scaled to the outline. The chip places either block
with the same halo and orientation, and the bumps and their feed points are
the same 15 points in the block's coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, from north to south or west to east
     - position in ``duc_t6`` (um)
   * - west
     - M4
     - lane 0, lane 1, read-back (``rb_*``), lane 2, lane 3, as in ``duc``
     - y 139.6 to 155.9, 106.8 to 123.1, 74.2 to 90.0, 41.1 to 57.4,
       8.3 to 24.6
   * - east
     - M4
     - ``dac_i``, ``dac_channel``, ``dac_valid``, ``core_clk``,
       ``core_rst_n``, ``dac_frame``, ``dac_q``
     - y 73.2 to 91.0, ``core_clk`` at 81.9
   * - south
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` side by side, chains 0 to 3 under
       the ingress strip and chains 4 to 15 east of the delay-line column;
       ``scan_en`` between ``scan_in[10]`` and ``scan_out[10]``
     - x 2.1 to 22.1 and 124.4 to 243.1, ``scan_en`` at 188.7
   * - top
     - M9
     - ``VDD`` (38 straps) and ``VSS`` (38 straps), 2.0 um wide, a VDD and
       VSS pair 1.2 um apart every 6.4 um
     - full height, y 1.07 to 163.09

The timing models of ``duc_t6`` were written in the same way as those of
``duc``, one mode and corner a session, from its own hand-off SDC and SPEF.
Their arcs differ from those of ``duc`` only by the block's own clock tree
and port paths.

Figures of duc_t6
~~~~~~~~~~~~~~~~~

The figures below are from the first whole run of ``duc_t6``
(``make LEVEL=duc_t6 signoff SIGNOFF_ARGS=--record``, runs/duc_t6_layout.rst),
on the routed database with extracted parasitics. It gave SIGNOFF PASS with
setup slack +29.7 ps (``func``, SS) and hold slack +5.0 ps (FF), and
``shift`` had +332.8 ps of setup at SS and +5.0 ps of hold at FF.

Clock trees, from ``scripts/clock_report.tcl``, with the limits of ``duc``:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS min / mean / max (ps)
     - SS skew (ps)
     - FF min / mean / max (ps)
     - FF skew (ps)
   * - ``core_clk``
     - 16,718
     - 259.1 / 290.3 / 334.7
     - 75.6
     - 169.6 / 193.1 / 222.9
     - 53.3
   * - ``lane0_clk``
     - 553
     - 149.5 / 152.7 / 155.9
     - 6.4
     - 92.7 / 95.3 / 101.2
     - 8.5
   * - ``lane1_clk``
     - 553
     - 151.1 / 154.6 / 158.2
     - 7.1
     - 93.8 / 96.5 / 103.0
     - 9.2
   * - ``lane2_clk``
     - 553
     - 149.5 / 155.4 / 159.1
     - 9.6
     - 94.4 / 97.1 / 100.4
     - 6.0
   * - ``lane3_clk``
     - 553
     - 150.2 / 153.4 / 157.0
     - 6.8
     - 93.3 / 95.9 / 101.6
     - 8.3

Port registers, from the sign-off clocks check, against 47.1 ps on
``core_clk`` and 256 ps on the lane clocks: the 105 core port registers lie
at most 31.1 ps from their mean at SS and 28.4 ps at FF, and the lane port
registers at most 5.9 ps and 6.3 ps.

Power and IR drop at SS over the same steady window (estimates): 72.7 mW,
of which 23.8 mW in the SRAM macros. The worst static drop is 2.30%
(14.5 mV) on VDD at (243.38, 81.81) um, by the clock root beside
``core_clk``, and 2.10% (13.2 mV) on VSS at (123.98, 160.38) um, which
leaves 0.70% (4.4 mV) and 0.90% (5.7 mV) to the top.

Gray pointer buses, from ``scripts/gray_report.tcl`` with the limits of
``duc`` (delay 700 ps, spread 120 ps). Every bus passes.

.. list-table::
   :header-rows: 1

   * - bus
     - from, to
     - bits
     - SS delay (ps)
     - SS spread (ps)
     - FF delay (ps)
     - FF spread (ps)
   * - lane 0 write pointer
     - ``lane0_clk``, ``core_clk``
     - 5
     - 110.9
     - 21.4
     - 59.5
     - 12.8
   * - lane 0 read pointer
     - ``core_clk``, ``lane0_clk``
     - 5
     - 139.1
     - 25.7
     - 74.8
     - 16.8
   * - lane 1 write pointer
     - ``lane1_clk``, ``core_clk``
     - 5
     - 111.4
     - 21.8
     - 60.2
     - 13.4
   * - lane 1 read pointer
     - ``core_clk``, ``lane1_clk``
     - 5
     - 131.2
     - 27.9
     - 70.9
     - 13.8
   * - lane 2 write pointer
     - ``lane2_clk``, ``core_clk``
     - 5
     - 140.3
     - 50.6
     - 73.2
     - 26.6
   * - lane 2 read pointer
     - ``core_clk``, ``lane2_clk``
     - 5
     - 133.5
     - 36.1
     - 72.1
     - 18.2
   * - lane 3 write pointer
     - ``lane3_clk``, ``core_clk``
     - 5
     - 146.1
     - 57.2
     - 76.1
     - 29.8
   * - lane 3 read pointer
     - ``core_clk``, ``lane3_clk``
     - 5
     - 136.4
     - 36.4
     - 70.0
     - 15.0

Release 1.3 of duc_t6
---------------------

Release 1.3 changes ``duc_t6`` by one ECO round on its released layout;
``duc`` is unchanged. Its release run at commit c7fe5bb gave SIGNOFF PASS
with ``--release`` on the patched block (runs/signoff.rst, section Release
1.3 runs). The views under ``views/`` were written from the round's
development build of try 6, and the release run wrote them again equal
byte for byte; the figures below are from the release run.

``ID`` register
~~~~~~~~~~~~~~~

``duc_t6`` reads ``32'h4455_6301`` from ``ID``: block code 0x4455, tap count
6 in bits 15:12, polynomial order 3, revision 0x01. ``duc`` keeps
``32'h4455_4301``. Software tells the blocks apart by bits 15:12.

Timing models
~~~~~~~~~~~~~

The LEF abstract is byte-equal to release 1.2's, so the block drops into
the same place in the top. The four Liberty models were written again from
the patched block, one mode and corner a session. The round's hold buffers
on input paths moved the input arcs, as ``scripts/compare_models.py``
shows against release 1.2's models:

.. list-table::
   :header-rows: 1

   * - model
     - tables moved by 0.5 ps or more
     - largest moves
   * - ``func`` and ``shift`` at SS
     - 159 of 961, 159 of 981
     - ``lane0_data`` to ``lane3_data``, ``scan_in`` and ``rb_ready``:
       setup up to +28.1 ps, hold down to -27.4 ps
   * - ``func`` and ``shift`` at FF
     - 145 of 961, 145 of 981
     - the same pins: setup up to +12.9 ps, hold down to -12.6 ps

So the lane inputs need up to 28 ps more setup at SS and give up to 27 ps
more hold margin against their lane clocks. The port budgets in the
hand-off SDC are unchanged and were met in the slack check of the release 1.3 run.

Spare cells
~~~~~~~~~~~

920 spare cells, 1.0% of the block, in 40 clusters of 23 on an 8 x 6 grid
over the core (grid points within 5 um of a macro skipped). Each cluster
holds NAND2x1 2, NOR2x1 2, AOI21x1 2, OAI21x1 2, AOI22x1 1, OAI22x1 1,
AO22x1 1 (a 2:1 mux with an inverter on the select), INVx2 3, BUFx2 2,
BUFx4 1, DFFHQNx1 2 and TIELOx1 4, all ``_ASAP7_75t_L``. Inputs are tied
low to the cluster's TIELO cells (nets ``spare_C_tieK``), outputs are open,
and every spare is named ``spare_C_K`` and marked do-not-touch.
``spare_cells.tsv`` in the hand-off gives each cell's master, place,
orientation and tie net. The cluster centres, in um:

.. list-table::
   :header-rows: 1

   * - row (y)
     - clusters at x
   * - 14.58
     - 16.27, 46.64, 137.77, 168.14, 198.52, 228.89 (clusters 0 to 5)
   * - 41.58
     - the same six (6 to 11)
   * - 68.58
     - 16.27, 46.64, 77.02, 107.39, 137.77, 168.14, 198.52, 228.89 (12 to 19)
   * - 95.58
     - the same eight (20 to 27)
   * - 122.58
     - 16.27, 46.64, 137.77, 168.14, 198.52, 228.89 (28 to 33)
   * - 149.58
     - the same six (34 to 39)

The gaps at x = 77 and 107 um in four rows are the macro columns.

Figures
~~~~~~~

Signoff in the release 1.3 run: setup +28.2 ps at SS, hold +11.1 ps at FF
in ``func`` and ``shift`` (release 1.2: +5.0 ps), power 72.7 mW at SS over
the workload's steady window against release 1.2's 72.7 mW (72.725 against
72.693 mW, estimates), IR drop 2.30% (estimate). 95,504 cells after the
round (94,234 in release 1.2), of which 920 spares and 278 new hold
buffers, 56.4% utilization. ``scan_en`` in ``shift``: setup +2,751.4 ps at
SS, hold +45.0 ps at FF (``scripts/scan_en_report.tcl``).

Release 1.4
-----------

Release 1.4 changes both blocks by an ECO round on their released layouts
(runs/reset_round.rst). The views under ``views/`` were written from the
rounds' development builds, and the release runs wrote them again equal
byte for byte.

Converter bus in core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dac_i`` and ``dac_q`` take the core reset at the same edge as
``dac_valid``, the second rising edge of ``core_clk`` after ``core_rst_n``
falls (the first brings the reset to the output stage's leaf of the reset
tree). Up to release 1.3 the data registers loaded the slot's sample at that edge, so
one slot with ``dac_valid`` = 0 carried data. A top that qualifies the data
with ``dac_valid`` saw no difference.

Timing models
~~~~~~~~~~~~~

The LEF abstracts are byte-equal to release 1.3's. The rounds rewired the
D pins of the 32 data registers and rerouted the nets around them, so the
output arcs of the converter bus moved, and a few inputs with them, as
``scripts/compare_models.py`` shows against the models of release 1.3:

.. list-table::
   :header-rows: 1

   * - model
     - ``duc``: tables moved by 0.5 ps or more
     - ``duc_t6``
   * - ``func`` at SS
     - 72 of 961, ``dac_q`` +1.1 to +3.6 ps, ``dac_frame`` setup up to +2.1 ps
     - 50 of 961, ``dac_valid`` +2.9 ps, ``dac_i`` -1.4 to +2.3 ps
   * - ``func`` at FF
     - 50 of 961, ``dac_q`` +0.6 to +2.0 ps
     - 34 of 961, ``dac_valid`` +1.5 ps, ``dac_i`` -0.6 to +1.2 ps

The ``shift`` models moved alike, with ``scan_en`` setup up to +1.1 ps on
``duc``.

Figures
~~~~~~~

Signoff in the release 1.4 runs (runs/signoff.rst, section Release 1.4
runs):

.. list-table::
   :header-rows: 1

   * - figure
     - ``duc``
     - ``duc_t6``
   * - setup at SS, hold at FF
     - +28.5 ps, +7.2 ps
     - +28.1 ps, +11.1 ps
   * - cells after the round, cell area
     - 90,069, 14,777 um2
     - 95,569, 15,512 um2
   * - power at SS, steady window (estimate)
     - 69.6 mW
     - 72.7 mW
   * - IR drop, worst rail (estimate)
     - 2.32%
     - 2.46%
   * - port registers from their mean, ``core_clk`` at SS and FF
     - 34.8 ps, 23.2 ps
     - 31.4 ps, 28.5 ps
   * - ``scan_en`` in ``shift``: setup at SS, hold at FF
     - +2,769.3 ps, +39.9 ps
     - +2,751.4 ps, +45.0 ps

Release 1.5
-----------

Release 1.5 changes the documents only. The blocks, views and figures are
those of release 1.4. It asked the chip to release ``core_rst_n`` after the
four lane resets, because a flush of the lane aligner could hang when lanes
came up 13 or more lane cycles apart (runs/link_probe.rst). Release 1.6
mends the aligner and withdraws that rule.

Release 1.6
-----------

Release 1.6 changes both blocks by their ECO rounds again, from the same
starts, with the aligner's flush mended beside the converter bus data reset
of release 1.4 (runs/flush_round.rst). The views under ``views/`` were
written from the release clones' rounds, and the release runs at 1d99f21
built them again from an empty build folder byte for byte (and signoff's
rebuilt check passed, 5 of 5 on each level).

Lanes that come back apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that comes up during a flush keeps its words for the hunt until it
holds 14. From then on the flush pops it like the lanes that stayed up, so
the flush ends once the last lane is up, and no core reset is needed after
lane resets or stopped lane clocks in any order (see Resets). The words
popped in this way are counted in ``DROPPED_WORDS``.

Timing models
~~~~~~~~~~~~~

The LEF abstracts are byte-equal to release 1.5's. The rounds routed the
nets around the patch again, so the output arcs of the converter bus and
the read-back port moved, as ``scripts/compare_models.py`` shows against
the models of release 1.5:

.. list-table::
   :header-rows: 1

   * - model
     - ``duc``: tables moved by 0.5 ps or more
     - ``duc_t6``
   * - ``func`` at SS
     - 130 of 961, ``dac_i`` +0.5 to +4.6 ps, ``rb_data`` up to +1.9 ps
     - 89 of 961, ``dac_i`` -2.4 to +1.5 ps, ``lane1_data`` setup up to +1.2 ps
   * - ``func`` at FF
     - 34 of 961, ``dac_i`` +0.5 to +2.4 ps
     - 12 of 961, ``dac_i`` -1.1 to +0.7 ps

The ``shift`` models moved alike.
