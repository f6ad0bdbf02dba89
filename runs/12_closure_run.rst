Closure run: every fix in its stage, from a clean build
=======================================================

Layout A (runs/09_route_signoff.rst) failed slack, electrical, routing, drc
and ir. This run takes each fix to the stage that causes the failure and
rebuilds the design by make at 12 threads, from an empty build folder on a
new machine. Synthesis, floorplan and placement ran from commit 7fe9f1c, the
tree from 0db995b, the global route and the detailed route from 66b0f14, and
the ECO stage and the stages after it from e60ea05 (its second pass, with
the sign-off run at 3e4a1ec). No later commit changes an input of a stage
that had already run, so a build of 3e4a1ec from an empty folder reads the
same scripts at every stage. The tree and global route stages were stopped
or failed and run again on the way, as described below.

Fixes by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Layout A
     - Cause
     - Fix, and the stage that holds it
   * - ir
     - 4.78% VDD, 3.53% VSS
     - Register files at 7.85 mW each fed through one or two M5 straps of
       each rail and M7 at 10.8 um
     - Floorplan: M5 at 1.08 um over each register file, M7 at 2.7 um,
       1.96 um M8 and M9 (runs/10_grid_estimate.rst)
   * - drc, routing
     - 73 width and bend markers, 81 Rect Only
     - The clock rule drew M5 to M7 at twice the minimum width
     - Tree: the rule keeps the layer's width with twice its spacing
   * - drc (found in review of the grid)
     - not seen
     - pdngen's V6 arrays 34 nm apart against 45 nm (V6.S.1-2-3)
     - Floorplan: M6 to M7 cut pitch 0.34 x 0.08 um
   * - electrical
     - 2.15 ns slew on the two tie nets, scan_clk unbuffered
     - Synthesis leaves one tie cell of each kind, and buffer_ports skips
       clock ports
     - Placement: repair_tie_fanout gives each load its own tie cell (518
       TIEHI, 70 TIELO), and scan_clk gets a BUFx4 beside its port
   * - slack (hold)
     - -5.5 ps at FF, 8 endpoints
     - The routed hold fell about 10 ps short of the global route's
       estimate, with a 5 ps margin
     - Tree and global route: hold margin 15 ps on placement parasitics
   * - routing (ECO)
     - DRT-1231 on an untouched pin beside new cells
     - New cells legalized against routed pins
     - ECO: new cells padded by a site on each side

Hold repair
-----------

The first tree run repaired hold once with a 15 ps margin. It inserted
10,002 buffers, almost all on SI hops from the register tree to the later
trees behind the storage clock gates, and legalizing them moved leaf buffers
and sinks by up to 10.5 um::

    [INFO RSZ-0032] Inserted 10002 hold buffers.
    worst slack min -13.20

439 endpoints were under zero hold at FF after legalization, the worst
u_bank1.h2_count[31]_reg/SI at -16.8 ps behind a leaf buffer whose delay
had grown to 66 ps. The global route stage then had 1,535 endpoints to
repair on its own parasitics, where each buffer reroutes its nets
(``GlobalRouter::updateDirtyRoutes`` under ``RepairHold::makeHoldDelay``),
and had not finished its first pass after 35 minutes, so it was stopped. A
second run that repaired hold after the route, on placement parasitics,
crashed in legalization (signal 11 in ``GlobalRouter::addDirtyNet``), since
the router did not know the new buffers' nets.

The tree stage now repairs hold twice, the second time on the legal
placement, and the global route stage repairs it on placement parasitics
ahead of its route:

.. list-table::
   :header-rows: 1

   * - Step
     - Endpoints under 15 ps
     - Buffers
     - Worst hold at FF after it (ps)
   * - tree, first repair
     - 10,022
     - 10,002
     - -13.2 (placement, after legalizing)
   * - tree, second repair
     - 1,089
     - 1,173
     - +14.6 (placement)
   * - global route, before routing
     - 2,147
     - 2,075
     - -0.10 (global route parasitics)

The global route stage reads placement parasitics with the platform's clock
wire RC, where the tree stage builds against M5, so it finds more endpoints
under the margin than the tree stage left. On the global route's own
parasitics 81 endpoints are under 10 ps and 807 under 15 ps, so the margin
did not hold from placement to global route on the long SI hops, the worst
u_crossbar.g_bank[2].x2_operand[10]_reg/SI at -0.10 ps, the same kind of
path that failed on layout A. These are left to the ECO stage's repair on
the extracted route.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells legalized
     - Note
   * - place
     - +3.0 cclk, +256.5 pclk
     - -6.1 (ideal clocks)
     - 50,747
     - overflow not measured
   * - tree
     - -0.12
     - +14.55
     - 63,226
     - insertion 338.5 / 334.3 ps, skew 48.3 / 59.8 ps (cclk / pclk, SS)
   * - global route
     - +0.25
     - -0.10
     - 65,547
     - overflow 0
   * - detailed route
     - -2.14 (extracted, in the ECO stage)
     - -1.45 (extracted, in the ECO stage)
     - 65,547
     - 0 violations after pass 4, 38 minutes in all
   * - ECO
     - +14.67
     - +5.54
     - 65,556
     - 1 resize, 5 hold buffers, 12 nets rerouted, 0 violations

The detailed router took 38 minutes (layout A: 2 hours 40 minutes) and
stopped at 0 violations after its fourth pass:

.. code-block:: text

    pass     0       1     2    3   4
    markers  19,733  1,693 964  11  0

With the clock rule at the layer's width there was no Rect Only marker
left to stall the later passes.

Hold, flow against sign-off
---------------------------

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst hold at FF (ps)
   * - global route estimate, end of the global route stage
     - -0.10
   * - extracted route, ECO stage before its repair
     - -1.45
   * - extracted route after the ECO, final stage (flow/final.tcl)
     - +5.54
   * - sign-off, every mode
     - +5.535

The gap between the global route's estimate and the extracted route is
1.4 ps here, against 10.3 ps on layout A, where the estimate had the clock
wires at the non-default rule's double width. After the ECO the final stage
reads the same worst slacks as sign-off (+14.67 and +5.54 ps, sign-off
+14.666 and +5.535 ps).

Sign-off, first pass
--------------------

``make signoff`` of commit 7f7d1c0 (signoff 1.6d, 12 threads), on the
layout above:

.. code-block:: text

    FAIL  slack        fail pending/*: nothing fails under the pending row niwot_toc:slack: remove the row
    FAIL  routing      fail pending/*: nothing fails under the pending row niwot_toc:routing: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row niwot_toc:drc: remove the row
    FAIL  ir           fail pending/*: nothing fails under the pending row niwot_toc:ir: remove the row
    OPEN  electrical   fail slew/func/SS: 6 pins over; worst _62044_/A1 0.3238 ns (at most 0.32)
    SIGNOFF FAIL niwot_toc (not signed off): 23 passed; failed: routing, ir, drc, slack; open: electrical

Every measured item of slack, routing, drc and ir passed, and each failed
only on its pending row, which no longer named a miss. The six slew misses
are the loads of net _30602_, which a NAND2x1_ASAP7_75t_R drives to ten
loads over 60 um with 14.4 fF of wire. The global route's estimate kept it
under the limit, so neither the tree nor the global route stage repaired
it, and the ECO stage ran only timing repair. The ECO stage now runs
repair_design on the extracted route, and the pending rows of the passed
checks are removed. The views, the controller simulation on the laid-out
controllers, the own checks and their fault cases all passed in the same
``make signoff``.

.. list-table:: Sign-off figures of the first pass
   :header-rows: 1

   * - Figure
     - Layout A
     - Closure run
   * - Setup WNS at SS, TT, FF, func and capture (ps)
     - +3.6, +264.4, +371.7
     - +14.7, +271.1, +375.6
   * - Setup WNS at SS, TT, FF, shift (ps)
     - +356.3, +506.1, +591.8
     - +296.3, +463.0, +557.2
   * - Hold WNS at SS, TT, FF, every mode (ps)
     - +15.4, +4.4, -5.5
     - +22.5, +13.0, +5.5
   * - IR drop VDD, VSS
     - 4.78%, 3.53%
     - 2.75% (19.2 mV), 1.93% (13.5 mV)
   * - Router markers, deck markers judged
     - 81, 73
     - 0, 0
   * - Slew misses
     - 8 pins, 2.15 ns
     - 6 pins, 0.3238 ns
   * - Power on the workload
     - 86.9 mW
     - 87.1 mW
   * - Cells in the final layout
     - 55,179
     - 65,556

Sign-off, second pass
---------------------

``make signoff`` of commit 3e4a1ec reran the ECO stage (flow/eco.tcl of
e60ea05) and everything after it. The ECO's repair_design found the one
net over the slew limit and split it with two buffers; with the same timing
repair as before it changed 8 cells, rerouted 15 nets and the router ended
at 0 violations. The final stage read +14.67 ps of setup and +5.53 ps of
hold.

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 140 s
    PASS  slack        63 of 63 items passed, 144 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  drc          3 of 3 items passed, 440 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  clocks       15 of 15 items passed, 564 s
    SIGNOFF PASS niwot_toc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func and capture (ps)
     - +14.7
     - +271.1
     - +375.6
   * - Setup WNS, shift (ps)
     - +296.3
     - +463.0
     - +557.2
   * - Hold WNS, every mode (ps)
     - +22.5
     - +13.0
     - +5.5

The worst setup path is u_crossbar.g_bank[3].x2_operand[21]_reg to
u_crossbar.op_failure[71]_reg, the worst hold path an SI hop from
u_bank1.h2_count[17]_reg to u_bank1.h1_count[23]_reg. The static drop is
2.75% on VDD (19.2 mV at clkbuf_5_2_0_cclk_tree_regs, at the north edge of
the register-file row) and 1.93% on VSS (13.5 mV), against the placed
estimate of 2.48% and 1.85% (runs/10_grid_estimate.rst). The worst slew is
now 0.3154 ns at SS. The router and the deck left no marker; the deck ran
on 45 of the 225 windows, and 71,194 markers in the 18 rules that stock
blocks also break are not judged. Power on the workload is 87.1 mW, of
which 62.8 mW is the register files' (an estimate, from their typical-only
model and the 2 mW of the limits) and 8.8 mW the clock. The final layout
has 65,558 cells at 67.6% utilization, with 358,938 um of signal wire and
638,264 vias.

Not checked, or weak
--------------------

- pclk skew is 79.4 ps at SS against 80 ps on the routed tree
  (scripts/clock_report.tcl), so a change to the tree or to the pclk
  registers' placement can take it over. It was not balanced in this run.
- The hold margin did not carry from placement parasitics to the global
  route (81 endpoints under 10 ps there), and the ECO stage closed the last
  5 endpoints. The global route stage's placement parasitics use the
  platform's clock wire RC, not the tree stage's M5 setting.
- The 13,255 hold buffers, mostly on SI hops between branches of a tree,
  are the price of the 60 ps skew allowed between the register tree and the
  gated trees. The scan chains are not ordered by clock branch.
