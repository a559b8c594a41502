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

Records: ``first_synthesis.rst`` (the choice of TAPS), ``placement.rst``
(placement at TAPS = 4).
