Hand-off views
==============

The chip places ``duc`` four times and takes its views from one folder,
``build/duc/handoff/``, which ``make handoff`` builds from the final
database and the files that the final stage writes next to it. ``make
signoff`` builds it too. The scripts were proven on the final database of
the third whole run (commit 9e7a7f4), copied to a private tree, with only
the hand-off targets run there (``make -o build/duc/6_final.odb -o
build/duc/6_final.gds handoff``). The committed ``views/duc.lef``,
``views/duc_SS.lib`` and ``views/duc_FF.lib`` come from that database and
must be renewed with ``make update-views`` from the next whole run.

Stand-alone constraints
-----------------------

The committed SDC places every port budget on the mean clock arrival
through ``at_mean_arrival``, which a procedure file of the sign-off tool's
install defines. The chip team has no such file, so ``flow/handoff_sdc.tcl`` reads
the committed SDC of each mode on the final database with both SPEF files
and ``::clock_tree_built`` set, and copies it with that file replaced by a
table of the reference pins that it chose. Clocks, uncertainty, derates,
case analysis and exceptions stay as committed, with their comments.

With both corners loaded, ``at_mean_arrival`` takes the register nearest the mean
at SS and FF together. Sign-off reads one corner a session, so its choice
can differ by a register. The pins chosen on the third run's database:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - mean arrival SS
     - pin SS
     - mean arrival FF
     - pin FF
   * - core_clk
     - ``u_regs.u_rb_fifo.entry_q[2][4]$_DFFE_PP_/CLK``
     - 272.1 ps
     - 271.9 ps
     - 180.5 ps
     - 180.5 ps
   * - lane0_clk
     - ``u_lane0.g_word[9].word_q[4]$_DFF_P_/CLK``
     - 152.8 ps
     - 152.8 ps
     - 95.3 ps
     - 95.3 ps
   * - lane1_clk
     - ``u_lane1.g_word[7].word_q[29]$_DFF_P_/CLK``
     - 154.5 ps
     - 154.6 ps
     - 96.7 ps
     - 96.6 ps

The other two lanes are alike, and ``clock_arrival.tsv`` in the hand-off
holds all five.

Each SDC was then timed in its own session for each mode and corner by
``flow/handoff_slack.tcl``, which reads the SPEF before and after the
constraints as sign-off does. Worst slack in ps, overall and on paths from
inputs or to outputs:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - SDC
     - setup
     - hold
     - input setup
     - output setup
     - input hold
     - output hold
   * - func SS
     - committed
     - 29.03
     - 15.58
     - 80.53
     - 146.40
     - 15.58
     - 97.34
   * - func SS
     - hand-off
     - 29.03
     - 15.47
     - 80.80
     - 146.13
     - 15.47
     - 97.31
   * - func FF
     - committed
     - 192.36
     - 8.68
     - 192.36
     - 219.18
     - 9.01
     - 41.95
   * - func FF
     - hand-off
     - 192.26
     - 8.68
     - 192.26
     - 219.28
     - 9.01
     - 41.87
   * - shift SS
     - committed
     - -3125.90
     - -108.10
     - -3125.90
     - 3205.23
     - -108.10
     - 97.34
   * - shift SS
     - hand-off
     - -3125.63
     - -108.14
     - -3125.63
     - 3204.95
     - -108.14
     - 97.31
   * - shift FF
     - committed
     - -1685.10
     - -75.32
     - -1685.10
     - 3278.01
     - -75.32
     - 41.95
   * - shift FF
     - hand-off
     - -1685.20
     - -75.31
     - -1685.20
     - 3278.11
     - -75.31
     - 41.87

The register-to-register figures are equal. Port paths differ by at most
0.27 ps, which is the distance of the shared reference pin from the
one-corner choice. This is within the 0.5 ps that the rebuilt check allows
on the Liberty figures, so we keep one SDC per mode.

The shift rows use the new ``constraints/duc_shift.sdc``, in which
``scan_en`` is free and has a 400 ps input budget against every shift
clock. The third run's database was repaired with ``scan_en`` held, so its
paths from ``scan_en`` miss by 3.1 ns at SS and its hold misses by 108 ps.
These are not hand-off faults. They show what the next whole run must
repair.

Timing models
-------------

``flow/views.tcl`` writes each model in a session with one corner, from the
hand-off ``func`` SDC with its ``set_driving_cell`` line left out, because
``write_timing_model`` counts the port driver into every arc. Against the
third run's models, clock to ``dac_valid`` at the smallest load fell from
378.8 to 352.6 ps at SS and from 239.1 to 226.8 ps at FF. The abstract is
unchanged apart from its first line. ``scan_en`` has no arc in the models,
because ``func`` holds it at 0.

Reading check
-------------

``make check-views`` runs ``scripts/check_views.tcl`` once for each model.
It reads the kit's technology and cell LEFs, our abstract, the corner's
kit Liberty and our model, compares the signal pins of the abstract, the
model and the netlist bit by bit, and links a one-instance top. The top
SDC puts the budgets on ideal clocks at the top's clock ports, since the
model carries its own clock tree delay. The check fails on a view that
can't be read, a pin missing from any view, a ``check_setup`` warning, a
port without a constrained setup and hold path, or a negative slack.

Worst slack at the top, in ps (third run's database):

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``dac_*`` outputs
     - 191.7
     - 145.4
     - 252.8
     - 80.6
   * - ``dac_frame``
     - 162.6
     - 167.0
     - 245.9
     - 80.2
   * - ``rb_*``
     - 171.8
     - 136.0
     - 326.7
     - 71.3
   * - ``lane*_data``, ``lane*_valid``
     - 2608.7
     - 51.7
     - 2777.6
     - 29.9
   * - ``scan_in``, ``scan_out``
     - 253.4
     - 71.4
     - 370.7
     - 35.4

Both corners passed with 245 signal pins in each view. These figures come
from the models at ideal top clocks and are not the block's sign-off
figures. The damage case ``tests/cases/damage_views.tcl`` removes the
``rb_ready`` pin from the abstract, and the check then failed as it should::

   check_views: 245 signal pins, 244 in the LEF, 245 in the Liberty model, 245 in the netlist
   FAIL pin rb_ready: LEF missing, Liberty input, netlist input
   check_views SS: FAIL

Not checked
-----------

- The shift mode at the top, since the models are written in ``func``.
- Whether the chip's timer treats the model's clock tree delay as
  OpenSTA does.
- The SDC comparison is a script run by hand, not a make target.
- Every path through the SRAM macros rests on their typical view, so the
  slacks above are estimates.
