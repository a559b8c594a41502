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
       (``at_mean_arrival``). The chip balances ``core_clk`` to them, and
       each interface's port registers stay within 30 ps of their mean.
     - ``signoff`` sdc and clocks checks in ``func`` at SS and FF; the
       clocks check holds the port registers within 30 ps of their mean.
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
       lane clock and a held lane that lets the others overflow), each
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
