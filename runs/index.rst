Runs
====

Each row is one run of the flow on the full design, with its record in this
folder. Setup is at SS and hold at FF, in ps, with 5% derates and the
specification's uncertainty. A flow estimate is the flow's own timing on its
own parasitics and the flow SDC. Sign-off figures are on extracted
parasitics, in every mode. Cell area is the standard-cell area without
macros. A figure that a run did not produce is marked "not measured" with
the reason.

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
     - not measured, synthesis is not timed
     - not measured, synthesis is not timed
     - not measured, synthesis is not timed
     - not measured, no route
     - not measured, no route
     - 7,754 (depth 16), 8,459 (depth 32)
     - 01_trial_synthesis.rst
   * - first placement
     - 7e0d97f
     - place
     - +3.0 / +256.5 (flow estimate, ideal clocks)
     - 0
     - -6.1 (ideal clocks)
     - not measured, no route
     - not measured, no route
     - 9,157
     - 02_first_placement.rst
   * - trial tree
     - d68140a
     - cts
     - -1.4 (worst of both, flow estimate; the record gives no split)
     - -4.9
     - +1.7
     - not measured, no route
     - not measured, no route
     - 9,763
     - 03_trial_tree.rst
   * - global route
     - 90cf7c3
     - grt
     - +0.22 (worst of both, flow estimate)
     - 0
     - +4.58
     - 0
     - not measured, no detailed route
     - not measured, the run reported 55,726 cells but no area
     - 04_global_route.rst
   * - detailed route
     - 90cf7c3
     - drt, stopped by hand in pass 0
     - not measured, the router wrote no database
     - not measured, the router wrote no database
     - not measured, the router wrote no database
     - 0 (its global route)
     - 4,879 at 50% of pass 0
     - not measured, the router wrote no database
     - 05_detailed_route_stopped.rst
   * - second tree
     - ec6cbb1
     - cts
     - -1.65 (worst of both, flow estimate)
     - -1.65
     - +1.68
     - not measured, no route
     - not measured, no route
     - not measured, the record gives 1,481 tree cells and 3,739 hold
       buffers but no area
     - 06_tree_second.rst
   * - third tree
     - 2a2b8ce
     - cts
     - +0.07 (worst of both, flow estimate)
     - 0
     - +2.18
     - not measured, no route
     - not measured, no route
     - not measured, the record gives 1,438 tree cells and 3,202 hold
       buffers but no area
     - 07_tree_third.rst
   * - route of the third tree
     - 2a2b8ce
     - grt; drt stopped by hand in pass 11
     - +0.06 (worst of both, flow estimate after global route)
     - 0
     - +4.29
     - 0
     - 78 after pass 10, by the router's count (no database written)
     - 9,737 (55,198 cells, after global route)
     - 08_route_third.rst
   * - global route, layer adjustments
     - d716331
     - grt
     - +0.23 (worst of both, flow estimate)
     - 0
     - +4.71
     - 0
     - not measured at this stage, see the next row
     - not measured, the record gives no area for this stage
     - 09_route_signoff.rst
   * - layout A: detailed route, final stage, full sign-off
     - b90a196 (route), 3a89492 (final and sign-off)
     - drt (10 passes), final, ``signoff run`` in full
     - +3.6 (worst of both, sign-off; the record gives no split)
     - 0 for setup; hold 17.1 ps over 8 endpoints
     - -5.5 (sign-off, every mode)
     - 0
     - 81 Rect Only on M5 from the router; 73 deck markers on 45 of 225
       windows
     - 9,735 (55,179 cells)
     - 09_route_signoff.rst
   * - ECO stage, first run
     - 5eaf652
     - eco, stopped by DRT-1231 in the first route pass
     - +3.63 before repair (flow estimate, narrowed clock wires)
     - not measured, the record gives none before repair
     - -5.55 before repair (flow estimate)
     - not measured, the ECO routes only with the detailed router
     - not measured, stopped in the first pass
     - not measured, no database written
     - 09_route_signoff.rst
   * - ECO stage, second run
     - ece3058
     - eco, route retried after DRT-1231, still running when recorded
     - not measured, the run had not ended
     - not measured, the run had not ended
     - not measured, the run had not ended
     - not measured, the ECO routes only with the detailed router
     - 1,278 after the first pass
     - not measured, the run had not ended
     - 09_route_signoff.rst
   * - grid candidates at the floorplan
     - deb9e0e
     - floorplan, drop estimate only
     - not measured, no timing run
     - not measured, no timing run
     - not measured, no timing run
     - not measured, no route
     - not measured, no route
     - not measured, floorplan only
     - 10_grid_estimate.rst
   * - closure run, global route
     - 66b0f14
     - grt
     - +0.25 (worst of both, flow estimate)
     - 0
     - -0.10 (flow estimate)
     - 0
     - not measured at this stage, see the next row
     - not measured, the stage reports no area (65,547 cells legalized)
     - 12_closure_run.rst
   * - closure run, first sign-off
     - 7f7d1c0
     - drt, eco, final, ``signoff run`` in full
     - +14.7 (worst of both, sign-off)
     - 0
     - +5.5 (sign-off, every mode)
     - 0
     - 0 from the router and the ECO route; 0 judged deck markers
     - 10,474 (65,556 cells)
     - 12_closure_run.rst
   * - closure run, final: ECO with slew repair, SIGNOFF PASS
     - 3e4a1ec
     - eco, final, ``signoff run`` in full
     - +14.7 (worst of both, sign-off)
     - 0
     - +5.5 (sign-off, every mode)
     - 0
     - 0 from the ECO route; 0 judged deck markers
     - 10,475 (65,558 cells)
     - 12_closure_run.rst
   * - tree order trials: location order at 15 and 5 ps, tree order at 5 ps
     - 21cbd3e (the tree order trial's cclk target differs, see its record)
     - cts; grt of the tree order trial stopped in setup repair
     - location 15 ps: -0.12; location 5 ps: +0.07; tree 5 ps: +0.01
       (worst of both, flow estimate); tree, global route: -16.4 when
       stopped
     - -0.12, 0, 0 at the tree stage
     - +14.55, +4.91, +5.03 (flow estimate)
     - 0 (tree order trial's global route)
     - not measured, no detailed route
     - not measured; hold buffers 11,175, 3,484 and 171 at the tree stage
     - 13_tree_order_trials.rst
   * - release 1.1 run, first attempts
     - 21cbd3e, 808c436, 5a4d2ea
     - synth (stopped: two open-item lists); cts (stopped: chain 7 ended on
       a synchronizer's first stage); grt (failed at its end on a missing
       procedure)
     - +0.32 at global route (5a4d2ea, flow estimate)
     - 0
     - +1.82 at global route (5a4d2ea, flow estimate)
     - 0
     - not measured, no detailed route
     - not measured; 126 hold buffers at global route
     - 14_release_1.1_run.rst
   * - release 1.1 run: chains in tree order, SIGNOFF PASS
     - ce8a57d
     - every stage from an empty build folder, ``signoff run`` in full
     - +20.3 (worst of both, sign-off)
     - 0
     - +2.0 (sign-off, every mode)
     - 0
     - 0 from the router and the ECO route; 0 judged deck markers
     - 9,502 (52,205 cells)
     - 14_release_1.1_run.rst
   * - release 1.2 ECO run (stopped): read and clear on the 1.1 layout
     - 6b70f17
     - ECO stage, before its route (a new cell had no place)
     - -358.6 at the ECO's global route estimate, before repair
     - not measured, stopped before the repair
     - -18.5 (global route estimate; +20.1 on the changed endpoints)
     - not measured, no detailed route
     - not measured, no detailed route
     - not measured, stopped before fill
     - 15_release_1.2_eco_run.rst
   * - release 1.2 ECO run: read and clear on the 1.1 layout, not signed off
     - c141a6d
     - 1.1 stages reused by content and signed off again (PASS); ECO stage
       stopped after its first route, which was filled and signed off
       (FAIL: setup and slew at SS)
     - -10.4 (sign-off, SS, two request registers)
     - -12.0
     - +2.0 (sign-off, every mode)
     - not measured, the ECO's incremental route reports no overflow
     - 0 from the router; 0 judged deck markers
     - 9,511 (52,290 cells)
     - 15_release_1.2_eco_run.rst
   * - release 1.2 run, first attempt: one buffer for the new loads of a
       start net
     - c82edc3
     - ``make signoff``: 1.1 signed off again (PASS); ECO routed in one
       round and signed off (FAIL: slew at SS on two start nets)
     - +11.6 (sign-off, SS)
     - 0
     - +2.0 (sign-off, every mode)
     - not measured, the ECO's incremental route reports no overflow
     - 0 from the router; 0 judged deck markers
     - 9,513 (52,309 cells)
     - 16_release_1.2_run.rst
   * - release 1.2 run of record: read and clear on the 1.1 layout
     - 970ef8f
     - ``make signoff``: 1.1 signed off again (PASS); ECO routed in one
       round and signed off (SIGNOFF PASS)
     - +9.7 (sign-off, SS)
     - 0
     - +2.0 (sign-off, every mode)
     - not measured, the ECO's incremental route reports no overflow
     - 0 from the router; 0 judged deck markers
     - 9,513 (52,310 cells)
     - 16_release_1.2_run.rst
   * - release 1.3 development run: new layout of the mended RTL
     - 88bcfd9 (stages), b86f456 (sign-off)
     - every stage from an empty build folder, ``signoff run`` in full
       (FAIL: crossings, two configuration entries)
     - +28.8 (sign-off, SS)
     - 0
     - +2.2 (sign-off, every mode)
     - 0
     - 0 from the router and the ECO route; 0 judged deck markers
     - 9,531 (52,421 cells)
     - 17_release_1.3_run.rst
   * - release 1.3 run of record
     - b86f456 (stages), 854640e (sign-off)
     - every stage from an empty build folder, ``signoff run`` in full
       (SIGNOFF PASS)
     - +28.8 (sign-off, SS)
     - 0
     - +2.2 (sign-off, every mode)
     - 0
     - 0 from the router and the ECO route; 0 judged deck markers
     - 9,531 (52,421 cells)
     - 17_release_1.3_run.rst
