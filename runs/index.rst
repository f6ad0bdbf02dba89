Runs
====

Each row is one run of the flow on the full design. Setup is at SS and hold
at FF, in ps, with 5% derates and the specification's uncertainty. Area is
the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS cclk / pclk
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - 9bc641c
     - synth
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - 7,754 (depth 16), 8,459 (depth 32)
     - 01_trial_synthesis.rst
   * - first placement
     - 7e0d97f
     - place
     - +3.0 / +256.5
     - 0
     - -6.1 (ideal clocks)
     - n/a
     - n/a
     - 9,157
     - 02_first_placement.rst
   * - trial tree
     - d68140a
     - cts
     - -1.4 (worst of both)
     - -4.9
     - +1.7
     - n/a
     - n/a
     - 9,763
     - 03_trial_tree.rst
   * - global route
     - 90cf7c3
     - grt
     - +0.22 (worst of both)
     - 0
     - +4.58
     - 0
     - n/a
     - not reported (55,726 cells)
     - 04_global_route.rst
   * - detailed route
     - 90cf7c3
     - drt, stopped in iteration 0
     - not timed
     - not timed
     - not timed
     - 0
     - 4,879 at 50% of iteration 0
     - not reported
     - 05_detailed_route_stopped.rst
   * - second tree
     - ec6cbb1
     - cts
     - -1.65 (worst of both)
     - -1.65
     - +1.68
     - n/a
     - n/a
     - not reported
     - 06_tree_second.rst
   * - third tree
     - 2a2b8ce
     - cts
     - +0.07 (worst of both)
     - 0
     - +2.18
     - n/a
     - n/a
     - not reported
     - 07_tree_third.rst
   * - route of the third tree
     - 2a2b8ce
     - grt; drt stopped in iteration 11
     - +0.06 (worst of both, flow estimate)
     - 0
     - +4.29
     - 0
     - 78 after iteration 10
     - 9,737 (55,198 cells)
     - 08_route_third.rst
   * - route and sign-off, layout A (no ECO)
     - 3a89492
     - final; full sign-off run
     - +3.6 (worst of both, sign-off, extracted)
     - 0
     - -5.5
     - 0
     - 81 from the router; 73 deck markers on 45 of 225 windows
     - 9,735 (55,179 cells)
     - 09_route_signoff.rst
