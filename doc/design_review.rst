Ruddock-DUC design review
=========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Every fault below was shown with a
failing case, and the plan and the specification carry every fix. A second
review of the specification (rows S1 to S6) covered the framing, read-back,
channel restart, word widths and the scheduler bound.

Bench runs are named by their ``+test=`` plusarg in ``tb/duc_tb.sv``. An
item marked "not written yet" does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A final pass became eligible only with room for 2B in a 16-sample
       Farrow FIFO, so at B = 8 it started on an empty FIFO and the Farrow
       missed samples at every load. Ranking later passes first also put a
       122.88 Msps channel's only pass behind the middle passes of 30.72 Msps
       channels, and its FIFO ran dry.
     - high
     - 32-sample FIFO per channel, contexts ranked by the passes that
       remain, and a proved bound on the final-pass wait (see S6).
     - ``python3 model/hb_sched.py`` at 4 x 30.72 Msps and at one 122.88
       with three 30.72 Msps, and the 16-sample failure in
       ``tests/model_selftest.py``. Bench run ``test=workload`` with no
       output gap (``samples_per_kcycle`` = 1000).
   * - R2
     - Converter bus budget taken from the clock port. A balanced tree puts
       the ``dac_*`` flops 215 ps or more after the east-edge root, and that
       insertion comes out of the 301 ps (941 - 612 - 28) that the bus
       leaves, so too little remains for the flop and port buffer. Read-back
       had 2 ps to spare.
     - high
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``). The chip balances ``core_clk`` to them. The
       port registers of a clock stay within 5% of its period of their mean
       (47.1 ps on ``core_clk``), and the time left inside the block is
       derived with that spread.
     - ``signoff`` sdc check, and its clocks check at SS, TT and FF, which
       holds every register on a port path within 5% of its clock's period
       of the mean. The release 1.4 runs measured 34.8 ps on ``duc`` and
       31.4 ps on ``duc_t6`` (``core_clk``, ``func`` at SS).
   * - R3
     - Lane 2 is reset for 2 us while lanes 0, 1 and 3 overflow and drop
       about 375 words. Lockstep then resumes and joins lane 2's new words
       with old words of the others. A stopped lane clock never resets
       synchronous logic, so the core never learns of it.
     - high
     - Asynchronous-assert ``reset_sync`` flops, a watchdog of 16 core
       cycles on each lane clock, and a drop of alignment with a flush of
       all four lanes on any lane reset, stopped clock or overflow.
     - Bench runs ``test=lane_reset`` (each lane alone, in mid-traffic),
       ``test=lane_stop_reset`` (a lane reset that asserts and releases
       while the lane clock is stopped) and ``test=lane_faults`` (a stopped
       lane clock and a held lane that lets the others overflow, and a
       stop of 5 lane cycles that loses no word, which must cost exactly
       one loss of alignment), each
       followed by re-acquisition, an exact ``DROPPED_WORDS`` count where a
       lane is reset, and correct output.
   * - R4
     - A lane reset clears write pointer 13 (Gray 01011) to 00000 while the
       reset flag crosses on another synchronizer. The core can see the
       pointer move a cycle before the flag and pop a stale word as data.
     - medium
     - The reset flag crosses first, and the other side ignores that
       pointer until the lane is flushed and re-acquired.
     - Bench run ``test=lane_reset`` with the reset lane as the late lane at
       a non-zero pointer. Crossing check in ``signoff``.
   * - R5
     - With ``rb_ready`` low for 20 cycles a second read response has no
       slot, and the parser cannot stall without breaking the 10-cycle
       lane-to-buffer bound and overflowing the elastic buffers.
     - medium
     - 8-entry response FIFO, at most eight reads outstanding, a read that
       finds the FIFO full is dropped and counted, and writes never wait
       behind reads.
     - Bench run ``test=registers``: ``rb_ready`` low across nine reads, the
       ninth counted and the first eight returned in order.
   * - R6
     - ``dac_frame`` arrives 612 ps into cycle t and is captured at t + 1, so
       the bus can change at t + 2 at the earliest. The first strobe after
       reset and any strobe in a new phase missed channel 0.
     - medium
     - Periodic strobe with channel 0 on the bus four cycles after it. A
       strobe in another phase re-phases a delay of 0 to 3 cycles and sets
       ``STICKY.FRAME_PHASE``.
     - Bench runs ``test=core_reset`` (the first strobe after reset) and
       ``test=mixed`` (a strobe moved one cycle late and one cycle early in
       mid-traffic).
   * - R7
     - Two facing channel-buffer pairs need 90.88 um in the 91 um drawn, so
       the east macro sat 0.12 um from the 64x64 column with no halo.
     - medium
     - Neighbouring pairs abut back to back, and the floorplan script
       computes every macro position from LEF sizes, halos and channel
       widths.
     - Floorplan check in CI (keep-outs, macro orientation, overlaps) and
       the ``signoff`` macro check.
   * - R8
     - A general 16 x 18 multiplier maps to about 900 cells, so programmable
       branch coefficients gave about 78,000 cells at TAPS = 6 and 62,000 at
       TAPS = 4.
     - medium
     - Branch coefficients fixed in the RTL and generated for each TAPS,
       about 2,000 cells per tap.
     - Cell count at the first synthesis, recorded in ``runs/`` with the
       TAPS value chosen.
   * - S1
     - A lane loses one word after alignment. Nothing checked markers once
       aligned, so that lane stayed one word off for good.
     - high
     - Markers are checked in every frame while aligned, and a missing
       marker on any lane drops alignment.
     - Bench run ``test=lane_faults``: one lane word lost in mid-traffic
       costs exactly one loss of alignment, then correct output.
   * - S2
     - A sample whose value equals the marker could be taken for a marker
       and misalign the lanes.
     - high
     - Frames are a fixed 64 link words. Acquisition needs two markers at
       that spacing on every lane, and once aligned only the frame
       positions are checked, so a marker value in a packet is data.
     - Bench run ``test=lane_faults``: payload samples equal to
       ``32'hA5C3_3C5A`` on every lane while aligned.
   * - S3
     - After a lane interruption the channels resumed without waiting for
       their start level, so every channel transmitted early from then on.
     - high
     - Loss of alignment and underrun restart the channels, and a restarted
       channel waits for its start level again.
     - Bench runs ``test=lane_reset`` (output compared with the model from
       each restart) and ``test=buffer`` (underrun, restart and a fresh
       start).
   * - S4
     - Half-band outputs of a full-scale signal overflow 16-bit storage,
       because the signal rises between its samples and the odd phase has a
       peak gain of 2.24.
     - high
     - One guard bit at the engine input, restored by the gain, and rounding
       with saturation at every 16-bit write.
     - ``tests/model_selftest.py`` (full-scale and saturation cases). Bench
       runs ``test=rates`` and ``test=mixed`` with extreme samples, every
       output checked bit-exactly.
   * - S5
     - One lost read response makes the host match every later value to the
       wrong register.
     - medium
     - Two-beat response that carries the read's tag and address.
     - Bench run ``test=registers``, with a dropped read detected by its
       missing tag.
   * - S6
     - The final-pass deadline left out the block already chosen for the
       shadow window, so the bound 4B + 2L allowed L = 18 where the FIFO
       runs out.
     - high
     - The bound is 5B + 2L <= (D - 2B) / 0.231, which sets L <= 14 with a
       32-sample FIFO, or a 40-sample FIFO for L up to 31.
     - Bound and model table in ``python3 model/hb_sched.py``, the bound
       checked in ``tests/model_selftest.py``. The engine's latency is
       5 cycles (its unit bench, ``tests/unit/run_hb_engine.sh``), which
       gives 50 of the 69 cycles.

Macro clock gates
-----------------

After RTL freeze every SRAM macro clock was put behind an
``ICGx1_ASAP7_75t_L`` on its enable (``ce``, or ``ren`` and ``wen``), with
``scan_en`` as test enable. The clock tree stage hangs each gate on the net
above the nearest ``core_clk`` leaf and drives the macro pin through a
``BUFx12`` beside it. We worked five cases through the RTL, the gate's
Liberty and model, the macro views, and the routed and extracted database
of the third whole signoff run. Slacks below are from our own OpenSTA
sessions on that database with the kit's Liberty, and they agree with the
signoff run's timing report. Figures on macro pins rest on the typical-only
SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The 60.1 mW and the 1.76% IR drop of the third whole run come from
       the activity of the whole workload run (11,865 core cycles), whose
       first 3,376 ns are configuration and buffer fill. In the steady
       window of the same run a 64x64 macro reads in 39.0% of cycles and
       writes in 10.1%, against 28.4% and 7.7% over the run, and every
       group of gated clocks (macros, half-band datapath, Farrow FIFOs)
       runs 1.35 to 1.36 times its run average. The gates made the macro
       power follow the workload, so the run average now understates the
       steady power by an estimated 5 to 8 mW.
     - low
     - No design change. The signoff power and IR checks now take the
       activity over the steady window only (``from_ns`` and ``to_ns`` in
       the ``[power]`` table of the signoff configuration). Scaling the
       drop with the estimated steady power gives about 2.0%, within the
       3% limit (estimate).
     - Edge counts of each gated clock over the run and over the steady
       window, in an RTL run of bench ``test=workload`` (seed 1). The
       power and ir checks of the whole signoff run in
       ``runs/signoff.rst``.
   * - G2
     - Holds: an access in the first or last cycle of an enable burst.
       The enable flop changes after edge t, the gate's latch takes it
       while the clock is low, and the gated edge reaches the macro at
       t + 1 together with the address, data and write enable launched at
       t. A read's data land at t + 2 (``land_q`` in the channel buffer,
       the shadow flops in the half-band engine), as the RTL expects.
     - holds
     - None needed.
     - ``tests/unit/run_sram_gate.sh``: bursts of 1 to 4 cycles on both
       wrappers, about 2,000 reads and 2,000 writes in a first and in a
       last cycle, gated edges counted against enabled cycles; fails on a
       wrapper whose gate enable is one cycle late or whose write gate
       takes ``ren``. Channel buffer and half-band engine unit benches.
   * - G3
     - Holds: the gating check at each gate's ``ENA``. All 16 gates are
       timed in ``func``, with worst setup +534 ps and hold +168 ps at SS,
       and setup +727 ps and hold +84 ps at FF, because the gate's clock
       comes from the net above the leaf that clocks the enable flop.
       Note that OpenSTA with the kit's Liberty drops the gate's rising
       ``CLK`` to ``GCLK`` arc once ``scan_en`` is held at 1, so every
       macro check becomes unconstrained in such a session. The signoff
       run strips the arc condition and timed every macro input in both
       modes.
     - holds
     - None needed. A shift SDC that holds ``scan_en`` high needs the
       signoff command's Liberty to time the macros.
     - Signoff timing check in ``func`` and ``shift`` at SS and FF, with
       all macro inputs and the 16 ``ENA`` pins listed.
   * - G4
     - Holds: scan shift. With ``scan_en`` high every macro clock runs in
       each shift cycle, and the macros read or write at random. The
       1,472 loads reached from the macro outputs are all ``D`` pins, so
       no chain or port depends on a macro in shift. The gates' ``SE``
       pins were not timed in the third whole run, which held ``scan_en``
       at 1, and a late ``SE`` could only cost a macro edge in shift.
       ``scan_en`` is now free in ``shift`` and timed to every ``SE`` pin.
     - holds
     - None needed.
     - ``tests/unit/run_sram_gate.sh`` (64 gated edges in 64 shift
       cycles, stored words kept with the enables low), and the scan shift
       simulation of the third whole run.
   * - G5
     - Holds: arrival of the gated clock. At SS a macro clock pin sees
       its edge 53 to 95 ps after the flops that drive its inputs (36 to
       67 ps at FF). The gate itself takes 35 to 44 ps at SS.
       Hold at the macro inputs is met with +63 ps at SS and +10 ps at FF,
       and setup from the macro outputs with +422 ps at SS. The hold
       buffers on macro inputs rose from 1,873 to 2,272 against the last
       ungated database, while the block's hold buffers fell from 11,910
       to 11,691.
     - holds
     - None needed.
     - Signoff timing check at SS and FF.
   * - G6
     - Holds: read and write of one 64x64 address at one edge. The two
       ports now have their own gates, and no Liberty check orders
       ``rclk`` against ``wclk``, so the old-word rule would rest on their
       skew. The half-band engine never issues that collision in 30,000
       cycles of full load, mixed rates or every rate.
     - holds
     - None needed while the engine keeps reads and writes of one address
       apart. An RTL change that lets them meet needs a check of the
       skew between the two gated clocks.
     - Collision count on each ``sram_64x64_2p`` in the half-band engine
       unit bench (``full_load``, ``mixed_rates``, ``every_rate``).
   * - G7
     - The three channel buffers ``u_buf1`` to ``u_buf3`` left their
       ``scan_en`` input open in ``duc``, so synthesis tied the test enable
       of their six macro clock gates low. In shift those macros were
       clocked by their ``ce`` flops, which shift scan data, instead of on
       every cycle like the other six, and nothing flagged the open input.
     - medium
     - ``scan_en`` connected to all four channel buffers (an RTL change
       after freeze, on this finding).
     - ``scripts/check_floorplan.tcl`` fails unless every clock gate's
       ``SE`` pin reaches ``scan_en`` (it fails on the placed database of
       the third whole run, with 6 of 178 gates), and
       ``tests/unit/run_sram_gate.sh`` for the wrappers.

Derivative ``duc_t6``
---------------------

Before work on the six-tap derivative began, its plan was reviewed against
the requirements and the released project in the same way. Each row below
was shown with a failing case, and the plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The released outline may not hold the derivative at 54% starting
       utilization. At freeze the cells and macros of ``duc`` took
       20,613 of the core's 38,198 um2 (53.96%), and the floorplan check
       fails above 55%, so only about 396 um2 of cells could be added. The
       earlier TAPS = 6 synthesis (91,088 against 86,347 cells) and the
       DSP notes' resampler counts gave 56.0% and 58.9%. A placement taken
       before the Farrow was committed had given 54.6%.
     - high
     - The derivative's first synthesis decides. The released outline
       stays only within 54% plus or minus one point, otherwise the
       derivative gets its own outline at 54% and 1.5:1 with the same
       macro arrangement, pin edges and pin order. No die goal is locked
       until that outline is fixed.
     - First synthesis of ``duc_t6`` in runs/first_synthesis.rst (55.7% in
       the released core, so an outline of its own, 245.160 x 164.160 um),
       and the floorplan check of ``duc_t6``.
   * - D2
     - The own checks fail at six taps for reasons outside the design. The
       model self-test reads one pending list, in which
       ``model_tone_snr`` must stay for ``duc``, so at six taps it reports
       a row that nothing fails under. The DSP notes' table check, the
       ``farrow_carry`` bench run and the planted faults' expected lines
       are all written for four taps.
     - high
     - Pending rows, coefficient tables, the carry search's steps and the
       faults' lines are kept per level and picked by TAPS or by level.
     - ``make check-model`` and signoff's faults check on both levels, and
       bench run ``test=farrow_carry`` reaching its carry-save bit at six
       taps.
   * - D3
     - "``duc`` unchanged" was to be judged on the wrong file. An equal
       synthesized netlist does not keep the layout of ``duc``, because the
       common setup, the floorplan and placement scripts and the common
       SDC feed every stage. A wrapper top would also rename ``u_lane0`` to
       ``u_duc.u_lane0``, so the crossing bounds would match nothing.
     - medium
     - No file that a stage of ``duc`` reads changes, and the derivative's
       differences live in files of its own. Instance names stay those of
       ``duc``. A shared file that must change makes ``duc`` a level to run
       again whole, with its figures recorded.
     - Stage stamps of ``duc`` against release 1.1 and its rebuilt views
       in the release 1.2 record, and the crossings check of ``duc_t6``.
       The setup and the floorplan script did change (the level name and
       the outline figures), so ``duc`` was run again whole beside
       ``duc_t6``. Its stamps but the GDS stamp differ from release 1.1,
       and its databases, DEF and netlist came out byte for byte those of
       release 1.1 (runs/signoff.rst, section Release 1.2 runs).
   * - D4
     - CI with two levels overruns its 20-minute aim. Its longest chain
       took 14 min 15 s alone and 16 min 27 s beside one 8-thread run, and
       a second level adds a placement and a second function run on ten
       cores.
     - medium
     - CI runs both levels side by side and keeps every check of each.
       The record says what holds it above 20 minutes if it does.
     - ``make ci`` timed in a fresh clone, in runs/ci_time.rst: 16 min
       33 s at 97bcca9 with both levels, under the aim.
   * - D5
     - Two whole runs in series take over nine hours at the pace of the
       release 1.0 run (4 h 39 min each).
     - medium
     - The two levels build side by side at 8 threads each (about 21 GB
       peak each), and the release run is started before other work.
     - Release 1.2 record with its stage times in runs/signoff.rst: the
       release runs of both levels took 2 h 24 min and 2 h 34 min side by
       side, and peaked at 20.6 and 21.4 GB.

ECO round on ``duc_t6``
-----------------------

Before the ECO round of release 1.3 began, its plan was reviewed against
the requirements and the project at release 1.2. Each row was shown with a
failing case, and the plan carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - One design description cannot both rebuild release 1.2 and judge the
       new ``ID``. The synthesis stage takes its RTL from
       ``designs/duc_t6.json`` and hashes it into its stamp, and signoff's
       ``design``, CI's function part and the X and latency checks read the
       same file. With release 1.2's RTL there, ``rtl`` and the new
       register test fail on ``u_regs.push_data_q``; with the new RTL there,
       every stage is built again from it.
     - high
     - ``designs/duc_t6_start.json`` describes release 1.2's function for
       the start stages, with a package that keeps the four-tap ``ID``
       (``rtl/duc_t6_start_coeffs_pkg.sv``). ``designs/duc_t6.json`` holds
       the new RTL and is read by signoff, CI's function part and the
       RTL-level checks. Both name the cell ``duc_t6``.
     - The start synthesis and that of ``duc`` equal release 1.2's byte for
       byte (runs/eco_round.rst); the registers run fails on release 1.2's
       RTL and passes on both levels; signoff's ``design``, ``bench`` and
       ``rtl`` pass on ``designs/duc_t6.json`` in the development run. The
       release run's start stages at 040378a gave release 1.2's netlist,
       databases and DEF byte for byte, against a rebuild of 34fdbdb in a
       second fresh clone (runs/eco_round.rst).
   * - E2
     - A stage after the final stage leaves every reader on the old block.
       The GDS rule, the views, the clock, Gray, Vt and scan checks, the
       hold buffer report, the planted faults and signoff's files all read
       ``build/duc_t6/6_final.*`` and would judge release 1.2's block.
       Writing over ``6_final.odb`` instead loses the start, and a second
       make patches a patched block.
     - high
     - The round writes its results under the usual names into
       ``build/duc_t6_eco/``, with the start database copied in as
       ``start.odb``, and every reader of ``duc_t6`` reads that folder
       (``FINAL`` in the Makefile). The patch stage always reads
       ``start.odb``.
     - The development run of try 4 judged ``build/duc_t6_eco``:
       ``frozen`` against ``start.odb``, the views, the hand-off and the
       faults (runs/eco_round.rst). A second ``make LEVEL=duc_t6 round``
       after comment-only edits of the patch script gave a byte-identical
       ``5_2_eco.odb``.
   * - E3
     - Repairing to +6 ps does not give +6 ps at sign-off. Release 1.2
       repaired hold to a 10 ps margin in the flow's estimate, the flow
       read +5.6 ps after routing and signoff +4.986 ps. Buffers only on
       endpoints below +6 ps would land near +1 ps, and rerouting moves
       untouched neighbours.
     - high
     - Hold is repaired to 12 ps in ``func`` and ``shift``, the routed
       block is timed again with signoff's extraction, and a goal of
       ``hold_slack_ns`` of at least 0.006 stands in
       ``signoff/duc_t6.toml``.
     - Try 4: hold +11.2 ps at FF as signoff measured it, goal 0.006
       passed; signoff's slack check on try 6 read +11.1 ps
       (runs/eco_round.rst), and the release 1.3 run at c7fe5bb read
       +11.145 ps at FF in ``func`` and ``shift``, goals 3 of 3
       (runs/signoff.rst).
   * - E4
     - ``[frozen]`` fails on the round's own changes. Placement counts a
       removed cell and the clock tree an added flop, while the round
       sweeps old gates, takes fill out for new cells and adds spare
       flip-flops. The flow's ECO stage locks only cells that keep their
       master, so resized start cells could move.
     - medium
     - Every start cell is locked during legalization, resized ones
       included. Spares are named ``spare_*``, and the swept gates, fill and
       spares stand under ``except`` with their reason.
     - Try 4: ``frozen`` passed, 0 cells moved or resized, 20 removed
       and 1,290 added, all under ``except``. The release 1.3 run at
       c7fe5bb: ``frozen`` 7 of 7 with the same counts and 1,075 nets with
       changed wires (runs/signoff.rst).
   * - E5
     - Time and ``equiv`` were budgeted from the wrong base. Release 1.2's
       ``duc_t6`` took 1 h 30 min to GDS and 41 minutes of signoff; a fresh
       clone rebuilds the start with its 1,893 s reroute, and a detailed
       route costs about 19 minutes here however small the change. One ABC
       run maps the whole flat design, so a new synthesis can map other
       logic differently and leave ``equiv`` to prove two multiplier
       structures equal.
     - medium
     - About 3.5 hours are planned for the round's make, and its release
       run starts first. The new synthesis is compared with release 1.2's
       cell by cell outside the changed cone before the patch
       (``flow/eco_compare.py``).
     - The comparison table and the ``equiv`` run before the patch
       (109 s, one unproved register) in runs/eco_round.rst; ``equiv`` on
       the patched block of try 4 took 286 s, and 402 s in the release 1.3
       run at c7fe5bb (runs/signoff.rst).
