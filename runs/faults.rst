Planted faults of the own checks
================================

Each of our own checks is a ``make check-*`` target that reads the build and
builds nothing. We gave eight of them one planted fault each in
``signoff/duc.toml``, and the faults check of signoff now judges them. It
plants a fault in a copy of the project and its build, runs the target, and
counts the fault as caught when the target exits non-zero and prints the
fault's line. The same target must pass on a clean copy without printing
that line. ``make check-views`` keeps its own two faults.

The RTL and model faults are patches in ``tests/cases/``. The layout faults
are Tcl scripts there that OpenROAD runs on the copy's database. Each
writes the damaged database under a new name and moves it over the copy's
own, so the targets, which have no prerequisites, still build nothing.

Faults that read the final database or its SPEF are marked ``release =
true``. signoff plants those only with ``--release``, and a release run
refuses ``--only``, so they were judged by a whole release run on the
existing build of commit e328978, with the checks and faults of this record
in the working tree. That run gave ``SIGNOFF PASS duc: 31 passed``, with
faults at 10 of 10.

Results
-------

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - line printed
     - caught
     - run
   * - ``late_payload`` (the frame parser holds payload ten more cycles)
     - ``check-latency``
     - ``not written within 10 cycles``
     - yes
     - ``build/signoff-faults``, ``build/signoff-release``
   * - ``slot_count_no_reset`` (the Farrow slot count has no reset)
     - ``check-xprop``
     - ``xprop_tb: dac_channel unknown in 274 of 281 cycles``
     - yes
     - ``build/signoff-faults``, ``build/signoff-release``
   * - ``horner_no_rounding`` (the model's Farrow output loses its rounding)
     - ``check-model``
     - ``FAIL Horner case 0, h = [-1001, 0, 0, 0] mu = 32768: model -126, case -125``
     - yes
     - ``build/signoff-faults``, ``build/signoff-release``
   * - ``gate_enable_low`` (SE of ``u_buf1.u_bank1.u_gate.u_icg`` tied low on the placed database)
     - ``check-floorplan``
     - ``FAIL 1 of 178 clock gates take SE from elsewhere than scan_en, first u_buf1.u_bank1.u_gate.u_icg``
     - yes
     - ``build/signoff-faults``, ``build/signoff-release``
   * - ``slvt_third`` (every third logic cell swapped for SLVT)
     - ``check-vt``
     - ``FAIL SLVT share 34.8% over 25%``
     - yes
     - ``build/signoff-release``
   * - ``clock_leaf_slowed`` (eight buffers ahead of the ``dac_valid`` register's clock pin)
     - ``check-clocks``
     - ``FAIL core_clk at ss: skew 159.9 ps over 80 ps`` (159.2 ps before the release 1.4 round)
     - yes
     - ``build/signoff-release``
   * - ``gray_bit_delayed`` (twelve delay cells after bit 2 of lane 1's read pointer)
     - ``check-gray``
     - ``FAIL lane1.rd_gray: delay 1085.7 ps at ss, over 700 ps``
     - yes
     - ``build/signoff-release``
   * - ``scan_flops_swapped`` (the 100th and 101st flops of chain 7 change places)
     - ``check-scan``
     - ``scan_shift: chain 7 position 99 holds chan_step\[38\]$_DFF_P_ in the netlist, not chan_mu_recip\[24\]$_DFF_P_``
     - yes, after the fix below
     - ``build/signoff-release``

Scan chain order
----------------

The swap rewires three scan inputs of chain 7, so that
``chan_step[38]`` comes ahead of ``chan_mu_recip[24]`` and the chain keeps
its 1,359 flops and its polarity. The scan shift check passed it. We ran
the fault from a copy of the configuration, outside the repository, whose
build also put back the committed ``scripts/scan_shift.sh`` in the copy.
signoff judged it not caught (``build/signoff-faults-before``), and the
copy's log ended::

   chain 7: 1359 flops, inverting
   PASS
   scan_shift: PASS

The testbench measures each chain's length and polarity from ``scan_in``
to ``scan_out``, and the chain list gave it the lengths alone. A shift
cannot tell the order of the flops, so a netlist that differed from the
clock tree stage's order passed, although the hand-off chain table is
built from that order.

``scripts/scan_shift.sh`` now traces every chain in the database it writes
the netlist from, from ``scan_in`` through buffers and inverters to each
SI pin and on to ``scan_out``, and compares it with the chain list position
by position. The shift still runs, and a difference fails the check at the
end. On the clean final database every chain matches the list.

.. list-table::
   :header-rows: 1

   * - scan shift check
     - clean final database
     - chain 7 swapped
     - signoff
   * - as committed
     - PASS
     - PASS
     - not caught
   * - with the order compared
     - PASS
     - FAIL at chain 7 position 99
     - caught

Damage cases that changed
-------------------------

- ``tests/cases/damage_gray.tcl`` moved the flop of bit 2 of lane 1's read
  pointer to the east edge of the core. The check reads the SPEF of the
  routed database, whose wires the move leaves as they were, so the case now
  puts twelve ``HB4xp67`` delay cells between the flop and its net.
- ``tests/cases/damage_clock.tcl`` put four buffers ahead of the clock pin.
  That gave 352.1 ps insertion and 90.2 ps skew on the core clock at SS,
  only a few ps past the limits, so it now puts eight (421.2 ps, 159.2 ps).
- ``tests/cases/damage_gate_enable.tcl`` is new. The gate it damages is
  one of the six that finding G7 of the design review found tied low.
- ``tests/cases/damage_scan_order.tcl`` is new. The earlier
  ``damage_scan.tcl``, which leaves one flop out of a chain, changes the
  length and is caught by the shift alone.

Not run
-------

The other damage cases in ``tests/cases/`` (``damage_floorplan.tcl``,
``damage_outline.tcl``, ``damage_place.tcl``, ``damage_scan.tcl``) are not
listed as faults and were not run. The release faults were also run from a copy of the
configuration without the release marks, outside the repository, before
the release run (``build/signoff-faults-trial``, 8 of 8 caught, the same
lines).

Faults of duc_t6
----------------

``signoff/duc_t6.toml`` has the same ten faults, with ``make LEVEL=duc_t6``
targets, builds on ``build/duc_t6`` and the lines that its own build prints.
The patches and damage scripts are shared. The abstract damage now cuts
0.571 um below the height of the LEF's outline, so it writes the same file
for ``duc`` and cuts ``duc_t6`` at y = 163.589 um.

.. list-table::
   :header-rows: 1

   * - fault
     - line printed by ``duc_t6``
     - how the line was taken
   * - ``late_payload``
     - ``not written within 10 cycles``
     - faults check of the first whole run of ``duc_t6``
   * - ``slot_count_no_reset``
     - ``xprop_tb: dac_channel unknown in 274 of 281 cycles``
     - the same
   * - ``horner_no_rounding``
     - ``FAIL Horner case 0, h = [-1001, 0, 0, 0] mu = 32768: model -126, case -125``
     - the same
   * - ``gate_enable_low``
     - ``FAIL 1 of 178 clock gates take SE from elsewhere than scan_en, first u_buf1.u_bank1.u_gate.u_icg``
     - the same
   * - ``slvt_third``
     - ``FAIL SLVT share 34.3% over 25%`` (release 1.2: 34.7%)
     - by hand on a copy of the final database, then the release 1.2 run;
       since release 1.3 by hand on the ECO round's database of the
       release run at 040378a
   * - ``clock_leaf_slowed``
     - ``FAIL core_clk at ss: skew 167.8 ps over 80 ps`` (166.9 ps before the release 1.4 round)
     - the same; since release 1.4 by hand on the development round's
       database (runs/reset_round.rst)
   * - ``gray_bit_delayed``
     - ``FAIL lane1.rd_gray: delay 1088.5 ps at ss, over 700 ps``
     - the same
   * - ``scan_flops_swapped``
     - ``scan_shift: chain 7 position 99 holds u_hb.run_step_q\[1\]$_SDFF_PP0_ in the netlist, not u_hb.u_sched.g_chan\[3\].inflight_q\[4\]$_SDFF_PP0_``
     - the same
   * - ``shift_model_without_scan_en``
     - ``FAIL port scan_en: no constrained max path to core_clk``
     - by hand on a copy of the hand-off views, then the release 1.2 run
   * - ``abstract_open_at_north_edge``
     - ``FAIL abstract: M2 open inside the outline at x 0.000 to 245.160 um, from y 163.589 um``
     - the same

The faults of ``duc`` print the lines of release 1.1 with the level-aware
checks. In the release 1.2 runs at 34fdbdb, the faults check caught 10 of
10 on each level, the six release faults of ``duc_t6`` among them
(runs/signoff.rst, section Release 1.2 runs).

Release 1.3
-----------

The release run of ``duc_t6`` at 040378a caught 9 of 10 faults. The build
of ``slvt_third`` failed, which is no catch: ``tests/cases/damage_vt.tcl``
swapped every third logic cell for its SLVT twin, and OpenROAD refused a
new master for a spare cell of the ECO round (``[ERROR ODB-0368] Attempt
to change master of dont_touch instance spare_39_22``). The damage now
passes over do-not-touch cells. On a copy of that run's patched database
it swapped 30,889 cells, and ``make LEVEL=duc_t6 check-vt`` then printed
``FAIL SLVT share 34.3% over 25%``, the fault's line since. ``duc`` has no
do-not-touch cell, so its damage swaps the same cells as before.
