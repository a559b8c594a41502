Ruddock-DUC plan
================

``duc`` is a four-channel fractional-rate digital upconverter in ASAP7. It
takes four SerDes lanes of baseband samples at 30.72, 61.44 or 122.88 Msps,
interpolates each channel to 245.76 Msps with half-band filters, resamples it
to 265.625 Msps with a cubic Farrow resampler, and sends one complex sample
per core cycle to the JESD204C transmit transport layer. It is one flat level
of about 48,000 placed cells and 12 SRAM macros, timed at 1.0625 GHz at SS
(0.63 V, 100 C), with hold also met at FF. What is seen at the ports and
registers is in the interface note.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
   * - ``core_clk``
     - 1.0625 GHz
     - 941.176 ps
     - device clock divided by 8 in the transport layer, east edge
   * - ``lane0_clk`` .. ``lane3_clk``
     - 195.3125 MHz
     - 5120 ps
     - each lane's CDR, west edge

The five clocks are mutually asynchronous. In the ``shift`` mode all five run
at 250 MHz and ``scan_en`` is timed as an input of each.

Each domain has a ``reset_sync`` whose flops assert asynchronously and release
on the clock: three stages in the core domain, two in each lane domain. Its
output is the domain's active-high reset. All other registers have a
synchronous reset or none. Datapath registers have no reset. Control
registers in the core take the reset through a registered fan-out tree
(``rst_tree``), one stage per unit, so no reset net crosses the die in one
cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - clock
     - role
   * - ``duc``
     - top
     -
     - wiring, reset synchronizers, reset tree
   * - ``lane_rx``
     - ``u_lane0`` .. ``u_lane3``
     - laneN and core
     - elastic buffer, Gray pointers, reset and clock watch
   * - ``lane_align``
     - ``u_align``
     - core
     - hunt, verify, lockstep pops, marker check, flush
   * - ``frame_parser``
     - ``u_parser``
     - core
     - headers, sample payload routing, register commands
   * - ``config_regs``
     - ``u_regs``
     - core
     - register map, counters, channel state, read-back FIFO
   * - ``chan_buffer``
     - ``u_buf0`` .. ``u_buf3``
     - core
     - channel buffer on two 256x64 macros, prefetch
   * - ``hb_engine``
     - ``u_hb``
     - core
     - time-shared half-band interpolator on four 64x64 two-port macros
   * - ``farrow``
     - ``u_farrow``
     - core
     - input FIFOs, channel ring, phase, branches, Horner
   * - ``out_stage``
     - ``u_out``
     - core
     - gain, rounding, saturation, slot phase, east-edge registers
   * - ``sram_256x64_sp``
     - ``u_bank0``, ``u_bank1`` in each ``chan_buffer``
     - core
     - wrapper of ``fakeram_256x64`` behind a clock gate on ``ce``
   * - ``sram_64x64_2p``
     - ``u_line0`` .. ``u_line3`` in ``hb_engine``
     - core
     - wrapper of ``fakeregfile_64x64``, each port's clock gated by its enable
   * - ``clock_gate``
     -
     -
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``
   * - ``sync_cell``
     -
     -
     - synchronizer, a chain of ``STAGES`` flops per bit
   * - ``reset_sync``
     -
     -
     - reset synchronizer, asynchronous assert

Coefficients and TAPS come from the generated package ``duc_coeffs_pkg``
(``rtl/duc_coeffs_pkg.sv``, written by ``model/gen_coeffs.py``).

Unit interfaces
---------------

All buses are packed vectors. A per-channel bus packs channel c at bits
``W*c + W-1 : W*c``. Every signal below is on ``core_clk`` unless named
otherwise, and every unit output listed is driven from a register unless the
table says "comb".

Wrappers
~~~~~~~~

.. code-block:: systemverilog

   module sync_cell #(parameter int STAGES = 3, parameter int WIDTH = 1)
     (input logic clk, input logic rst, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);
   // flops stage_q[0..STAGES-1]; stage_q[0] is the first stage; synchronous reset to 0

   module reset_sync #(parameter int STAGES = 3)
     (input logic clk, input logic rst_n, output logic rst);
   // flops stage_q; asynchronous assert on rst_n low, release after STAGES edges

   module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);

   module sram_256x64_sp (input logic clk, input logic scan_en, input logic ce, input logic we,
     input logic [7:0] addr, input logic [63:0] wdata, output logic [63:0] rdata);
   // read data valid in the cycle after ce with we = 0; write-only cycle leaves rdata undefined

   module sram_64x64_2p (input logic clk, input logic scan_en, input logic ren, input logic [5:0] raddr,
     output logic [63:0] rdata, input logic wen, input logic [5:0] waddr, input logic [63:0] wdata);
   // read data in the cycle after ren; a read of the address written in the same cycle returns the old word

lane_rx
~~~~~~~

.. code-block:: systemverilog

   module lane_rx (
     input  logic        lane_clk,
     input  logic        lane_rst,        // from the lane reset_sync
     input  logic [31:0] lane_data,
     input  logic        lane_valid,
     input  logic        core_clk,
     input  logic        core_rst,        // from the core reset_sync
     input  logic        scan_en,
     input  logic        pop,             // take the head word
     output logic        head_valid,      // a word is at the head and the lane is up
     output logic [31:0] head_data,
     output logic        head_marker,     // head_data equals the marker
     output logic [4:0]  level,           // words held, as the core sees them
     output logic        lane_up          // lane out of reset and its clock running
   );

The lane side writes each valid word with its marker flag into one of 16
words (33 flops each, clock-gated per word), unless the buffer is full or the
core-reset flag, synchronized into the lane domain, is set. The write pointer
``wr_ptr`` (5 bits binary) and its Gray copy ``wr_gray`` are lane-domain
registers; ``u_wr_sync`` (``sync_cell``, 3 stages, 5 bits) brings ``wr_gray``
into the core. The read pointer ``rd_ptr`` and ``rd_gray`` are core registers,
and ``u_rd_sync`` (2 stages) brings ``rd_gray`` into the lane domain.
``u_rst_flag_sync`` (3 stages) carries the lane reset into the core, and
``u_core_rst_sync`` (2 stages) carries the core reset flag ``core_flag_q``
into the lane domain. The core sets that flag with its reset and holds it
until the lane clock has run for 63 core cycles and the lane shows a write
pointer of 0, so a short core reset or a stopped lane clock cannot hide the
reset from the lane.
``toggle_q`` toggles in every lane cycle, and ``u_toggle_sync`` (3 stages)
carries it into the core, where 16 cycles without a change mean a stopped
clock.

A pointer is reset only after the other side has seen the reset flag. The
lane side holds its pointer for two lane cycles after its reset asserts, and
the core treats the lane as empty from the synchronized flag until the flag
has cleared. The core returns its read pointer to 0 while the lane flag is
set. ``pop`` moves ``rd_ptr`` by one, so each Gray bus changes at most one bit
per clock of its source. The head word is read through a multiplexer that
the synchronized write pointer qualifies, and is registered in the core
(``head_q``).

lane_align
~~~~~~~~~~

.. code-block:: systemverilog

   module lane_align (
     input  logic         clk,
     input  logic         rst,
     input  logic [3:0]   head_valid,
     input  logic [127:0] head_data,      // lane k at 32k+31:32k
     input  logic [3:0]   head_marker,
     input  logic [19:0]  level,          // lane k at 5k+4:5k
     input  logic [3:0]   lane_up,
     output logic [3:0]   pop,            // comb
     output logic         link_valid,     // a link word for the parser
     output logic [127:0] link_data,
     output logic         link_first,     // first link word after a marker
     output logic         aligned,
     output logic         align_lost,     // one-cycle pulse
     output logic [2:0]   dropped_words   // lane words dropped this cycle, 0..4
   );

Hunt, verify and aligned follow the interface note. Flush pops every lane
that has been up throughout it, one word per cycle, while a drop condition
holds and then until those lanes are empty, and returns to hunt. The drop
conditions are registered, so a flush outlasts its cause by a cycle. A lane
that is not up is neither popped nor hunted. A lane that was down during the
flush emptied its own buffer, so the flush leaves its new words, which may
begin with the hunt marker, to the hunt. Such a lane is marked fresh, and the
mark is cleared when the lane is up and reaches the overflow level, which
happens when another lane is still down. The flush then pops it as well, so
the flush always ends once every lane is up.

frame_parser
~~~~~~~~~~~~

.. code-block:: systemverilog

   module frame_parser (
     input  logic         clk,
     input  logic         rst,
     input  logic         link_valid,
     input  logic [127:0] link_data,
     input  logic         link_first,
     input  logic         aligned,
     output logic [3:0]   buf_wr_valid,   // one-hot channel
     output logic [127:0] buf_wr_data,
     output logic         cmd_valid,
     output logic         cmd_write,
     output logic [15:0]  cmd_addr,
     output logic [31:0]  cmd_wdata,
     output logic [7:0]   cmd_tag,
     output logic         header_err      // one-cycle pulse
   );

config_regs
~~~~~~~~~~~

.. code-block:: systemverilog

   module config_regs (
     input  logic         clk,
     input  logic         rst,
     input  logic         scan_en,
     input  logic         cmd_valid,
     input  logic         cmd_write,
     input  logic [15:0]  cmd_addr,
     input  logic [31:0]  cmd_wdata,
     input  logic [7:0]   cmd_tag,
     output logic [31:0]  rb_data,
     output logic         rb_valid,
     input  logic         rb_ready,
     input  logic         aligned,
     input  logic         align_lost,
     input  logic [2:0]   dropped_words,
     input  logic [3:0]   lane_up,
     input  logic         header_err,
     input  logic         frame_phase_err,
     input  logic [3:0]   buf_overflow,    // pulses
     input  logic [43:0]  buf_level,       // 11 bits per channel, in samples
     input  logic [3:0]   underrun,        // pulses
     input  logic [3:0]   producing,
     output logic [3:0]   chan_run,
     output logic [7:0]   chan_rate,       // 2 bits per channel, 3 mapped to 2
     output logic [39:0]  chan_start,      // 10 bits per channel, samples
     output logic [127:0] chan_step,
     output logic [127:0] chan_modulus,
     output logic [67:0]  chan_mu_recip,   // 17 bits per channel
     output logic [19:0]  chan_mu_shift,   // 5 bits per channel
     output logic [63:0]  chan_gain
   );

``chan_run[c]`` is the running state of the interface note, with the 16-cycle
restart hold. ``producing`` comes from a register per channel in the top,
set by a live Farrow output in the channel's slot and cleared with
``chan_run``. Every unit clears its state of channel c while ``chan_run[c]``
is 0 and drops any result of channel c that is in flight when it falls.

chan_buffer
~~~~~~~~~~~

.. code-block:: systemverilog

   module chan_buffer (
     input  logic         clk,
     input  logic         rst,
     input  logic         run,
     input  logic [9:0]   start_level,
     input  logic         wr_valid,
     input  logic [127:0] wr_data,
     output logic         overflow,       // one-cycle pulse, word dropped
     output logic [10:0]  level,          // samples stored, prefetch included
     output logic         started,        // level reached start_level since run rose
     output logic [2:0]   rd_avail,       // rows ready in the prefetch, 0 until started
     output logic [127:0] rd_data,        // oldest prefetched row
     input  logic         rd_pop          // take the oldest row
   );

A row is 128 bits, four samples, bank 0 (``u_bank0``) holding samples 0 and 1
and bank 1 samples 2 and 3. The write register (``wr_data_q``, ``wr_en_q``,
with the address in ``mem_addr_q``, which prefetch reads share) drives both
macros in the cycle after ``wr_valid``. A write takes
the macros and a prefetch read waits. The prefetch keeps up to four rows in
flops and reads the macros whenever it has room and the port is free.

hb_engine
~~~~~~~~~

.. code-block:: systemverilog

   module hb_engine (
     input  logic         clk,
     input  logic         rst,
     input  logic         scan_en,
     input  logic [3:0]   chan_run,
     input  logic [7:0]   chan_rate,
     input  logic [3:0]   started,
     input  logic [11:0]  rd_avail,       // 3 bits per channel
     input  logic [511:0] rd_data,        // 128 bits per channel
     output logic [3:0]   rd_pop,
     output logic         fifo_wr_valid,
     output logic [1:0]   fifo_wr_chan,
     output logic [63:0]  fifo_wr_data,   // two samples, earlier in 31:0
     input  logic [23:0]  fifo_free       // 6 bits per channel, free samples
   );

A context is a channel and a pass. Pass 0 reads stored samples from the
channel buffer's prefetch, the other passes read the delay line that the pass
before wrote. Each context's history and delay line lie in the four
``sram_64x64_2p`` macros, striped across them, two samples a word. The
engine runs a context for a block of B = 8 evaluations, preloads the next
context's window while the current block runs, and sustains one evaluation
per cycle. A context is eligible when its input holds B samples whose writes
have completed and its output has room for 2B. Contexts are ranked by the
passes that remain, and channels of equal rank take turns round-robin. The
final pass writes the Farrow input FIFO.

farrow
~~~~~~

.. code-block:: systemverilog

   module farrow (
     input  logic         clk,
     input  logic         rst,
     input  logic         scan_en,
     input  logic [3:0]   chan_run,
     input  logic [127:0] chan_step,
     input  logic [127:0] chan_modulus,
     input  logic [67:0]  chan_mu_recip,
     input  logic [19:0]  chan_mu_shift,
     input  logic         fifo_wr_valid,
     input  logic [1:0]   fifo_wr_chan,
     input  logic [63:0]  fifo_wr_data,
     output logic [23:0]  fifo_free,
     output logic [3:0]   underrun,       // one-cycle pulses
     output logic         y_valid,
     output logic [1:0]   y_chan,
     output logic [31:0]  y_data          // I in 31:16
   );

The FIFO of each channel holds 32 samples, written two at a time. The
engine's latency of 5 cycles from an evaluation to its write keeps the
final-pass wait within what 32 samples last (see the DSP notes, Half-band
scheduling). The channel state (phase,
history) circulates in a four-stage ring, so ``y_chan`` follows a free-running
count of 0, 1, 2, 3 and each channel's phase update closes in four cycles.
A channel starts producing once its FIFO holds 16 samples after run rose.
``y_valid`` is 1 for the outputs of a producing channel.

out_stage
~~~~~~~~~

.. code-block:: systemverilog

   module out_stage (
     input  logic         clk,
     input  logic         rst,
     input  logic [63:0]  chan_gain,
     input  logic         y_valid,
     input  logic [1:0]   y_chan,
     input  logic [31:0]  y_data,
     input  logic         dac_frame,      // port, captured in dac_frame_q
     output logic [15:0]  dac_i,          // port registers
     output logic [15:0]  dac_q,
     output logic [1:0]   dac_channel,
     output logic         dac_valid,
     output logic         frame_phase_err // one-cycle pulse
   );

The gain multiply and rounding are pipelined. A delay of 0 to 3 cycles at the
end of the pipeline sets the slot phase so that channel 0 is on the bus four
cycles after the strobe.

Fixed latencies
---------------

- Farrow state loop: four cycles per channel.
- Lane to buffer: a lane word reaches its channel buffer's write register at
  most 10 core cycles after it leaves its elastic buffer (``head_q`` to
  ``wr_data_q``). Buffer writes take priority over prefetch reads, so nothing
  on this path stalls.

Floorplan
---------

The outline was set at RTL freeze from the synthesized netlist with its
scan flops: standard-cell area plus macro area over 0.54, as a 1.5:1
rectangle with the long side west to east. At TAPS = 4 the cells took
14,059 um2 and the macros 6,554 um2, which gave a core of 239.382 x
159.570 um inside a 1.08 um margin, a die of 241.542 x 161.730 um
(39,065 um2). The outline is now fixed at those figures, and the floorplan
report gives the starting utilization that a netlist yields, which must stay
within one point of 54%. ``flow/floorplan.tcl`` computes every position
below from the outline and the LEF sizes.

.. list-table::
   :header-rows: 1

   * - region
     - x (um, from the core's west edge)
     - contents
   * - ingress strip
     - 0 to 22
     - elastic buffers next to their own lane pins, Gray synchronizers,
       ``lane_align``, ``frame_parser``, ``config_regs``; the five clock trees
       meet here
   * - channel buffers
     - 22 to 113
     - two pairs of 256x64 macros (16.72 x 42 um) flush with the north edge
       and two with the south edge; each pair faces across a 12 um logic
       channel, bank 0 mirrored so that both pin faces look into it;
       neighbouring pairs stand back to back
   * - delay-line column
     - 113 to 122
     - the four 64x64 macros (8.36 x 28 um), two stacked at each edge,
       mirrored so that their pins face the engine
   * - resampler field
     - 122 to 239
     - ``hb_engine``, ``farrow`` and ``out_stage``, with the ``dac_*`` port
       registers at the east edge
   * - middle band
     - 22 to 122, 42 to 118 in y
     - the buffer write bus, the prefetch rows and the engine's read bus

Every macro has a 1.08 um halo, which is also the row keep-out. During global
placement each logic channel carries a 50% placement blockage, which leaves
room for the channel's registers and the hold buffers that the macro inputs
need after the clock tree.

Pins are on M4 on the west and east edges and on M5 on the south edge. The
west edge holds five bands from north to south: lane 0, lane 1, read-back,
lane 2 and lane 3, each lane band with its clock and reset. The east edge
holds the converter bus with ``core_clk``, ``core_rst_n`` and ``dac_frame`` in
its middle. The scan ports stand on the south edge where rows reach it, the
lane chains under the ingress strip and the core chains east of the column.

Power grid
----------

Rails are on M1 and M2, straps on M5 and M6 with macro grids over the SRAMs
(whose supply pins are M4 bars), and a mesh on M7, M8 and M9. The M9 straps
are the block's supply pins. The static IR drop is modelled with VDD and VSS
bumps alternating on a 50 um grid from (25, 25) um, one source point per
bump on the M9 strap of its net nearest the bump's centre, and held to 3% of
0.63 V (18.9 mV) per rail at SS with 1.5 mW per 256x64 macro and 1.0 mW per
64x64 macro added.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails, 0.018 um, on every row edge
   * - M5
     - 0.12 um pairs every 5.4 um, every 1.35 um over the SRAMs
   * - M6
     - 0.288 um pairs every 5.4 um
   * - M7
     - 0.544 um pairs every 5.4 um
   * - M8, M9
     - 2.0 um pairs every 6.4 um, 1.2 um apart

A feed point is a small square on a 0.4 ohm-per-square layer, so most of the
drop lies in the spreading through M8 and M9 around it. With ideal M8 and
M9, the same load dropped 0.9% (runs/power_grid.rst). Those layers carry no
signals and get straps of the widest legal width at their wide-metal
spacing. The SRAM macros draw their Liberty energy on every clock edge, so
each macro clock (each port of a 64x64 macro) runs through a clock gate on
its enable. The gate's test enable is ``scan_en``, so the macros see every
edge during shift.

Scan
----

``flow/scan.tcl`` swaps every flop but the reset synchronizers' for an SDFH
scan flop after the floorplan and stitches sixteen chains by location after
global placement. Chains 0 to 3 hold one lane domain each and chains 4 to 15
the core domain, so no chain crosses a clock. No chain ends on a
synchronizer's first stage. The SDFH cells have only an inverting output, so
every flop inverts the shifted data. ``scan_en`` also drives every clock
gate's test enable.

A shift path has no logic between two flops, so it holds only when the
capturing flop is clocked no later than the launching one. The clock tree
stage therefore stitches the chains again once the tree is built:

- The flops of each domain are grouped by the clock leaf that drives them,
  and the leaves are taken from west to east and cut into chains of equal
  length (551 flops on each lane chain, 1,358 or 1,359 on each core chain).
- Within a chain the leaves go in bands of 10 ps of clock arrival, latest
  band first, and each band runs up or down the chain's strip. Consecutive
  flops share a leaf, or the shift runs from a later band to an earlier one.
- The port buffers stay, and the chain order is written to
  ``reports/4_cts.scan_chains.tsv``, which the scan shift check and the
  hand-off chain table read.

``scan_en`` reaches about 18,700 SE pins and clock gate test enables. Timing
repair strings such a net into a chain of buffers, so the placement stage
builds its tree instead: the sinks are halved along the longer side of their
box until a group fits one buffer (16 pins on a BUFx4f, then 12 inputs on a
BUFx8, BUFx12f and BUFx16f), and the tree's nets are kept from repair. In
``func`` the enable is held at 0. In ``shift`` it is free and timed against
every shift clock with 400 ps outside the block, so the flow's func timing
leaves it unclocked and repairs its fanout for slew and load only.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. The
time left inside the block for each interface is derived in the signal
processing notes (*Ruddock-DUC signal processing*, section Port budgets),
next to the elastic buffer depth and the synchronizer MTBF.

Derivative ``duc_t6``
---------------------

``duc_t6`` is ``duc`` at TAPS = 6, built and signed off beside the released
block as a level of its own. Its units, macros, clocks, resets, modes,
register map, ports and instance names are those of ``duc``. Only its
cell name and its ``ID`` value differ. The cell name lets both blocks stand
in one chip library, and the ``ID`` register carries the tap count
(*Ruddock-DUC interface*, section Registers). The
coefficients and their images are given in *Ruddock-DUC signal processing*,
section Six-tap level duc_t6. The two extra taps add no cycle to the
resampler, and the ``dac_frame`` offset is the same.

The level has files of its own for what differs: the design JSON
``designs/duc_t6.json``, the coefficient package and the top that the
generators write, the settings file ``flow/duc_t6.tcl`` that the flow reads
after the common setup, the build folder ``build/duc_t6`` and the signoff
configuration ``signoff/duc_t6.toml``. Every flow stage, constraint file and
own check is shared with ``duc`` and takes the level from ``LEVEL``.

The six-tap resampler adds 656 um2 of cells after the scan swap, which fills
the released core to 55.7%, more than the one point that the floorplan check
allows. The derivative therefore has an outline of its own by the same rule
as ``duc``: 21,274 um2 of cells and macros over 0.54, as a 1.5:1 rectangle
of whole rows and sites. The core is 243.000 x 162.000 um (600 rows by
4,500 sites) inside the same 1.08 um margin, and the die 245.160 x
164.160 um (40,245 um2). The macro arrangement, pin edges and pin order are
those of ``duc``, at the positions that the floorplan script computes from
the larger outline. The die lies inside the same 50 um bump grid, so the
bumps and their feed points on the M9 straps are unchanged.
