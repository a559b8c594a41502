Hand-off views
==============

The chip places ``duc`` four times and takes its views from one folder,
``build/duc/handoff/``, which ``make handoff`` builds from the final
database and the files that the final stage writes next to it. ``make
signoff`` builds it too. The scripts were first proven on the final
database of the third whole run (commit 9e7a7f4) in a private tree. The
figures below are from the fifth whole run (commit fc75527), whose clone
built every view, and the release run built the same files byte for byte.
The committed ``views/duc.lef``, ``views/duc_SS.lib`` and
``views/duc_FF.lib`` are that run's, copied by ``make update-views``, and
the rebuilt check holds them to every new build.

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
can differ by a register. The pins chosen on the fifth run's database:

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - mean arrival SS
     - pin SS
     - mean arrival FF
     - pin FF
   * - core_clk
     - ``u_buf0.queue_q[498]$_DFFE_PP_/CLK``
     - 283.9 ps
     - 283.9 ps
     - 188.6 ps
     - 188.7 ps
   * - lane0_clk
     - ``u_lane0.g_word[8].word_q[11]$_DFF_P_/CLK``
     - 151.5 ps
     - 151.4 ps
     - 94.5 ps
     - 94.5 ps
   * - lane1_clk
     - ``u_lane1.g_word[12].word_q[24]$_DFF_P_/CLK``
     - 154.8 ps
     - 154.8 ps
     - 96.8 ps
     - 96.8 ps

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
     - 28.47
     - 17.13
     - 54.30
     - 149.55
     - 17.13
     - 94.38
   * - func SS
     - hand-off
     - 28.47
     - 17.14
     - 54.47
     - 149.38
     - 17.14
     - 94.22
   * - func FF
     - committed
     - 191.06
     - 7.23
     - 191.06
     - 225.23
     - 8.97
     - 46.01
   * - func FF
     - hand-off
     - 191.01
     - 7.23
     - 191.01
     - 225.27
     - 8.91
     - 45.97
   * - shift SS
     - committed
     - 356.62
     - 17.13
     - 546.45
     - 3197.26
     - 17.13
     - 94.38
   * - shift SS
     - hand-off
     - 356.62
     - 17.14
     - 546.45
     - 3197.17
     - 17.14
     - 94.22
   * - shift FF
     - committed
     - 529.76
     - 7.23
     - 623.51
     - 3284.05
     - 8.97
     - 46.01
   * - shift FF
     - hand-off
     - 529.76
     - 7.23
     - 623.51
     - 3284.10
     - 8.91
     - 45.97

The register-to-register figures are equal. Port paths differ by at most
0.17 ps, which is the distance of the shared reference pin from the
one-corner choice. This is within the 0.5 ps that the rebuilt check allows
on the Liberty figures, so we keep one SDC per mode. The shift rows time
``scan_en`` against every shift clock with its 400 ps budget.

Timing models
-------------

``flow/views.tcl`` writes each model in a session with one corner, from the
hand-off ``func`` SDC with its ``set_driving_cell`` line left out, because
``write_timing_model`` counts the port driver into every arc. On the third
run's database, against models written with the driver, clock to
``dac_valid`` at the smallest load fell from 378.8 to 352.6 ps at SS and
from 239.1 to 226.8 ps at FF. The abstract is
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

Worst slack at the top, in ps, from the fifth run's views (``make
check-views`` of that run):

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``dac_*`` outputs
     - 198.5
     - 136.7
     - 256.7
     - 73.5
   * - ``dac_frame``
     - 170.7
     - 161.5
     - 239.4
     - 80.6
   * - ``rb_*``
     - 142.0
     - 142.3
     - 314.1
     - 74.0
   * - ``lane*_data``, ``lane*_valid``
     - 2600.3
     - 53.1
     - 2775.7
     - 30.2
   * - ``scan_in``, ``scan_out``
     - 231.1
     - 72.1
     - 363.7
     - 34.4
   * - resets (``set_max_delay``)
     - 797.1
     - 
     - 770.3
     - 

Both corners passed with 245 signal pins in each view. These figures come
from the models at ideal top clocks and are not the block's sign-off
figures. The damage case ``tests/cases/damage_views.tcl`` removes the
``rb_ready`` pin from the abstract, and the check then failed as it should::

   check_views: 245 signal pins, 244 in the LEF, 245 in the Liberty model, 245 in the netlist
   FAIL pin rb_ready: LEF missing, Liberty input, netlist input
   check_views SS: FAIL

Views of both modes and the whole outline
-----------------------------------------

The release 1.0 models were written in ``func`` only, so ``scan_en`` had no
arc and the chip top could not time its scan enable or its chains in shift.
The abstract's obstructions were the bounding box of the block's shapes on
each layer, which ends at the top row, 0.571 um short of the north edge:

.. code-block:: text

       LAYER M4 ;
        RECT  0 0 241.542 161.159 ;

``flow/views.tcl`` now writes one model per mode and corner, each from its
mode's hand-off SDC and its corner's SPEF, and draws the obstructions again
over the whole outline with the pin shapes cut out
(``flow/abstract_obstructions.py``). ``make check-views`` reads the top in
both modes at both corners, times ``scan_en`` in ``shift`` against each of
the five clocks at setup and hold, and fails where pins and obstructions
leave part of the outline open on any routing layer up to the highest one
in the abstract.

The views were built from the final database of the fifth whole run, which
the release 1.0 run built byte for byte. The ``func`` models equal the
release 1.0 models apart from their header and library name. Worst slack at
the top with ideal clocks, from ``make check-views``, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - ``scan_en``
     - 3007.7
     - 305.2
     - 3210.7
     - 192.1
   * - ``scan_in``
     - 3297.5
     - 72.1
     - 3378.2
     - 34.4
   * - ``scan_out``
     - 3212.9
     - 178.7
     - 3322.8
     - 91.5
   * - ``lane*_data``
     - 1480.3
     - 53.1
     - 1663.5
     - 30.2

The ``func`` slacks are those of the table above. These are model figures
at ideal top clocks, not the block's sign-off figures. The block's own
``scan_en`` slack in ``shift`` is in ``scan_hold.rst``.

The check failed on each damaged view, run by hand and again as a
``[[fault]]`` of signoff. The two faults carry ``release = true`` and are
judged only by a release run, so they were first run with ``--only faults``
from a scratch copy of the configuration without that key, where ``faults``
passed 2 of 2 on the same build:

.. list-table::
   :header-rows: 1

   * - damaged view
     - first line printed
   * - release 1.0 abstract (``views/duc.lef`` at 5fe8c02)
     - ``FAIL abstract: M1 open inside the outline at x 0.000 to 241.542 um, from y 161.159 um``
   * - new abstract cut at 161.159 um (``tests/cases/damage_abstract_gap.py``)
     - the same nine lines, M1 to M9
   * - ``shift`` SS model without the ``scan_en`` arcs (``tests/cases/damage_model_arcs.py``)
     - ``FAIL port scan_en: no constrained max path``, then one line for each clock at setup and hold

Not checked
-----------

- Whether the chip's timer treats the model's clock tree delay as
  OpenSTA does.
- The SDC comparison is a script run by hand, not a make target.
- Every path through the SRAM macros rests on their typical view, so the
  slacks above are estimates.

Hand-off SDC of duc_t6
----------------------

The same comparison on the final database of the first whole run of
``duc_t6``, each SDC in its own session for each mode and corner. Worst
slack in ps:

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
     - 29.72
     - 16.89
     - 92.74
     - 160.39
     - 16.89
     - 93.99
   * - func SS
     - hand-off
     - 29.72
     - 16.95
     - 92.57
     - 160.56
     - 16.95
     - 94.24
   * - func FF
     - committed
     - 197.94
     - 4.99
     - 197.94
     - 229.10
     - 4.99
     - 47.04
   * - func FF
     - hand-off
     - 197.84
     - 4.84
     - 197.84
     - 229.21
     - 4.84
     - 47.18
   * - shift SS
     - committed
     - 332.79
     - 16.89
     - 576.92
     - 3166.47
     - 16.89
     - 93.99
   * - shift SS
     - hand-off
     - 332.79
     - 16.95
     - 576.92
     - 3166.47
     - 16.95
     - 94.24
   * - shift FF
     - committed
     - 517.84
     - 4.99
     - 626.57
     - 3287.92
     - 4.99
     - 47.04
   * - shift FF
     - hand-off
     - 517.84
     - 4.84
     - 626.57
     - 3288.03
     - 4.84
     - 47.18

The worst hold path of ``duc_t6`` starts at an input in both modes, so the
overall hold figure moves with the reference pin too. Port paths differ by
at most 0.25 ps (output hold at SS), and the hand-off SDC reads 0.15 ps of
hold less than the committed one at FF.

Order of the timing groups
--------------------------

The first release 1.2 run of ``duc_t6`` (commit a0956e3, in a fresh clone)
failed the rebuilt check on one model:

.. code-block:: text

   FAIL  rebuilt      4 of 5 items passed, 0 s
           fail views/duc_t6_shift_FF.lib: 18 entries differ from build/duc_t6/handoff/duc_t6_shift_FF.lib:
           duc_t6/scan_en/timing/related_pin (core_clk against lane3_clk), ...

The build was the same database byte for byte as the one the committed
views came from. ``scan_en`` is the one pin with arcs to five clocks, and
``write_timing_model`` wrote its ten timing groups in another order. The
committed ``duc`` models show the same thing: the ``shift`` model at FF
lists ``lane1_clk``, ``lane0_clk``, ``core_clk``, ``lane3_clk`` and
``lane2_clk``, and the one at SS another order. The order follows the memory
layout of the session, which changed with the length of the checkout's path,
so a model rebuilt elsewhere could differ from the committed one in order
alone, and the rebuilt check compares the groups in order.

``flow/views.tcl`` now passes each model through ``flow/liberty_order.py``,
which sorts every run of timing groups under one pin by related pin and
timing type and leaves all else as written. Sorted, the clone's model and
the committed one were equal byte for byte. We wrote all eight models of
both levels again from their final databases with the new script, and each
equalled its committed model after the same sort, so the committed views
hold the same arcs in the new order. The script fails on a file without
any timing group.
