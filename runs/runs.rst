Runs
====

One row per run that reached a stage, newest last. Slack is at SS in
``func``, with parasitics as the stage gives them (placement estimate before
routing). The commit is that of the run's inputs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - cell area
   * - first synthesis, TAPS = 6
     - 12d4647 with the first units
     - placement
     - +11.3 ps
     - 0
     - +12.3 ps (ideal clocks)
     - not routed
     - not routed
     - 88,022
     - 14,551 um2
   * - TAPS = 4
     - 51c7a21
     - placement
     - +9.4 ps
     - 0
     - +12.0 ps (ideal clocks)
     - not routed
     - not routed
     - 84,937
     - 14,327 um2
   * - bench fixes, flow through placement
     - 374a32a
     - placement
     - +16.3 ps
     - 0
     - +15.2 ps (ideal clocks)
     - not routed
     - not routed
     - 84,975
     - 14,315 um2
   * - clock tree, LVT, macros on gate-tree leaves
     - 374a32a with the clock tree stage
     - clock tree
     - +0.9 ps
     - 0
     - -248.1 ps at FF
     - not routed
     - not routed
     - 99,333
     - 15,809 um2
   * - clock tree, SLVT, buffered macro clocks
     - 374a32a with the clock tree stage
     - clock tree
     - +10.1 ps
     - 0
     - -49.5 ps at FF
     - not routed
     - not routed
     - 95,374
     - 15,400 um2
   * - clock tree, two hold passes
     - 7fb8256 with the stages after placement
     - clock tree
     - +10.1 ps
     - 0
     - +9.6 ps at FF
     - not routed
     - not routed
     - 97,967
     - 15,590 um2
   * - global route
     - 7fb8256 with the stages after placement
     - global route
     - +10.0 ps
     - 0
     - +10.0 ps at FF
     - 0
     - not routed
     - 98,300
     - 15,614 um2
   * - detailed route, extracted
     - 7fb8256 with the stages after placement
     - detailed route
     - +27.8 ps
     - 0
     - -5.0 ps at FF
     - 0
     - 0
     - 98,300
     - 15,614 um2
   * - final views without the ECO
     - ff2c97c
     - final, GDS
     - +27.8 ps
     - 0
     - -5.0 ps at FF
     - 0
     - 0
     - 98,300
     - 15,614 um2
   * - first whole run, hold ECO with whole reroute
     - e01d5cf
     - signoff
     - +27.4 ps
     - 0
     - +7.1 ps at FF
     - 0
     - 0
     - 98,713
     - 15,644 um2
   * - second whole run, new grid and macro clock gates
     - 1ff1c01
     - signoff
     - +28.0 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0
     - 98,526
     - 15,632 um2
   * - third whole run, ECO with 10% electrical margin
     - 9e7a7f4
     - signoff
     - +29.0 ps
     - 0
     - +8.7 ps at FF
     - 0
     - 0
     - 98,530
     - 15,633 um2
   * - chains stitched again by clock leaf, on the third run's placement
     - first version of 87e8a4c (leaves by location), 9e7a7f4 RTL
     - clock tree
     - +10.5 ps
     - 0
     - +9.7 ps at FF
     - not routed
     - not routed
     - 89,781
     - 14,994 um2
   * - leaves in bands of arrival and the scan_en tree, placed again
     - 87e8a4c flow, 9e7a7f4 RTL
     - global route
     - +10.2 ps
     - 0
     - +10.0 ps at FF
     - 0
     - not routed
     - 89,530
     - 14,724 um2
   * - fourth whole run, chains by leaf, scan_en tree and timing
     - 8d1594f
     - signoff (failed)
     - +28.5 ps
     - 0
     - -9.1 ps in shift at FF, the tree without parasitics
     - 0
     - 0
     - 90,006
     - 14,773 um2
   * - fifth whole run and release run
     - fc75527, signoff at 5fe8c02
     - signoff, SIGNOFF PASS
     - +28.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,006
     - 14,773 um2
   * - release 1.1 run
     - 0436627, views at 396fadc, signoff at 2a27910
     - signoff, SIGNOFF PASS
     - +28.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,006
     - 14,773 um2
   * - ``duc_t6`` first placement, own outline
     - 6f52f6b
     - placement
     - +12.7 ps
     - 0
     - +17.2 ps (ideal clocks)
     - not routed
     - not routed
     - 89,258
     - 14,701 um2
   * - ``duc_t6`` clock tree and global route
     - 6f52f6b
     - global route
     - +11.0 ps
     - 0
     - +6.4 ps at FF
     - 0
     - not routed
     - 94,082
     - 15,374 um2
   * - ``duc_t6`` first whole run
     - working tree committed as 97bcca9
     - signoff, SIGNOFF PASS
     - +29.7 ps
     - 0
     - +5.0 ps at FF
     - 0
     - 0
     - 94,234
     - 15,386 um2
   * - release 1.2, first runs (both levels)
     - a0956e3
     - signoff: ``duc`` SIGNOFF PASS; ``duc_t6`` rebuilt failed, then out of memory
     - +28.5 ps, +29.7 ps
     - 0
     - +7.2 ps, +5.0 ps at FF
     - 0
     - 0
     - 90,006, 94,234
     - 14,773 um2, 15,386 um2
   * - release 1.2, second runs (both levels)
     - 6e96e27
     - signoff, no verdict: the machine was replaced during it
     - as above
     - 0
     - as above
     - 0
     - 0
     - 90,006, 94,234
     - 14,773 um2, 15,386 um2
   * - release 1.2 runs (both levels)
     - 34fdbdb
     - signoff, SIGNOFF PASS for both
     - +28.5 ps, +29.7 ps
     - 0
     - +7.2 ps, +5.0 ps at FF
     - 0
     - 0
     - 90,006, 94,234
     - 14,773 um2, 15,386 um2
   * - ``duc`` at release 1.1, built again for comparison
     - 2a27910
     - GDS, equal to the release 1.2 build of ``duc``
     - +28.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,006
     - 14,773 um2
   * - ``duc_t6`` ECO round, development build, try 4 (runs/eco_round.rst)
     - b5ac02e
     - signoff: SIGNOFF FAIL, 92 patch nets open (routing, lvs, parasitics)
     - +29.8 ps
     - 0
     - +11.2 ps at FF
     - 0
     - 0 (92 nets unrouted)
     - 95,504
     - 15,508 um2
   * - ``duc_t6`` ECO round, development build, try 6 (runs/eco_round.rst)
     - ea6c9af
     - ECO stage to GDS; signoff ``--only`` routing, lvs, parasitics, slack, frozen passed
     - +28.2 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,504
     - 15,508 um2
   * - ``duc``, release run for release 1.3
     - b5ac02e
     - signoff with ``--release``: SIGNOFF PASS
     - +28.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,006
     - 14,773 um2
   * - ``duc_t6``, release run for release 1.3
     - c7fe5bb
     - signoff with ``--release``: SIGNOFF PASS
     - +28.2 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,504
     - 15,508 um2
   * - ``duc_t6``, first release run for release 1.3
     - 040378a
     - signoff with ``--release``: SIGNOFF FAIL on faults (9 of 10)
     - +28.2 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,504
     - 15,508 um2
   * - ``duc``, release run for release 1.4 (ECO round)
     - 6a4b350
     - signoff with ``--release``: SIGNOFF PASS
     - +28.5 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,069
     - 14,777 um2
   * - ``duc_t6``, release run for release 1.4 (ECO round)
     - 6a4b350
     - signoff with ``--release``: SIGNOFF PASS
     - +28.1 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,569
     - 15,512 um2
   * - ``duc``, first release run for release 1.6 (ECO round)
     - 77c5c20
     - signoff with ``--release``: SIGNOFF FAIL on faults (8 of 10)
     - +28.4 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,104
     - 14,780 um2
   * - ``duc_t6``, first release run for release 1.6 (ECO round)
     - 77c5c20
     - signoff with ``--release``: SIGNOFF FAIL on faults (8 of 10)
     - +27.1 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,609
     - 15,515 um2
   * - ``duc``, release run for release 1.6 (ECO round)
     - 1d99f21
     - signoff with ``--release``: SIGNOFF PASS
     - +28.4 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,104
     - 14,780 um2
   * - ``duc_t6``, release run for release 1.6 (ECO round)
     - 1d99f21
     - signoff with ``--release``: SIGNOFF PASS
     - +27.1 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,609
     - 15,515 um2
   * - ``duc``, release run for release 1.7 (the layout of release 1.6)
     - 15c0457
     - signoff with ``--release``: SIGNOFF PASS
     - +28.4 ps
     - 0
     - +7.2 ps at FF
     - 0
     - 0
     - 90,104
     - 14,780 um2
   * - ``duc_t6``, release run for release 1.7 (the layout of release 1.6)
     - 15c0457
     - signoff with ``--release``: SIGNOFF PASS
     - +27.1 ps
     - 0
     - +11.1 ps at FF
     - 0
     - 0
     - 95,609
     - 15,515 um2

Slack after the clock tree is with propagated clocks, and hold is at FF from
there on. Records: ``first_synthesis.rst`` (the choice of TAPS),
``placement.rst`` (placement at TAPS = 4), ``cts_insertion.rst`` (the clock
tree), ``routing.rst`` (routing and the ECO), ``power_grid.rst`` (the IR
drop, the grid and the macro clock gates), ``scan_hold.rst`` (the chains
stitched again after the tree and the ``scan_en`` tree), ``tone_snr.rst``
(the model's tone SNR), ``handoff.rst`` (the hand-off views and SDC),
``signoff.rst`` (the whole signoff runs, the release runs among them), ``duc_t6_layout.rst`` (the layout of ``duc_t6``), ``eco_round.rst``
(the ECO round of ``duc_t6``), ``reset_round.rst`` (the data reset rounds of
both levels), ``link_probe.rst`` and ``sample_transit.rst`` (the link and
channel timing measured on the RTL), ``flush_round.rst`` (the aligner mend
rounds of both levels), ``clock_watch.rst`` (the bench test of the lane
clock watch), ``ci_time.rst`` (the time of ``make ci``). The whole runs give signoff's
worst slack over modes and corners.
