Route of the third tree
=======================

flow/grt.tcl and flow/drt.tcl of commit 2a2b8ce, run by make at 8 threads
on the 4_cts.odb of runs/07_tree_third.rst. The detailed route was
stopped before it ended.

Global route
------------

The route has no overflow. After the repair on routed parasitics the flow
estimate is +0.06 ps of setup (worst of cclk and pclk, SS) and +4.29 ps of
hold (FF), with 0 antenna violations (the kit's technology file states no
antenna rules). From the router's last congestion table::

    Layer         Resource        Demand        Usage (%)
    M2              404548        154810           38.27%
    M3              618582        288047           46.57%
    M4              473064         88874           18.79%
    M5              482179         68617           14.23%
    M6              327377          1927            0.59%
    M7              332035          1812            0.55%
    Total wirelength: 452313 um, routed nets: 55419

The SLVT share after global route is 12.28% of 55,198 cells
(scripts/vt_share.tcl), and the utilization 63.68% (scripts/utilization.tcl).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time (min)
   * - 0
     - 24,705
     - 47
   * - 1
     - 2,777
     - 50
   * - 2
     - 1,795
     - 38
   * - 3
     - 188
     - 25
   * - 4
     - 123
     - 8
   * - 5
     - 103
     - 5
   * - 6 to 8
     - 103, 87, 81
     - 5, 6, 12
   * - 9, 10
     - 78, 78
     - 15, 11

The route was stopped by hand during its twelfth pass, after 4 hours
30 minutes, because it had stalled at 78 violations and the router's
remaining passes (it runs 64 unless told otherwise) could not end within
the session. The router writes no database until it ends, so this run left
no detailed route. The kinds and places of the 78 were therefore not read.
A check of the fixed shapes on the globally routed database
(drt::check_drc over the whole die, before any detailed wire) found no
violation, so the 78 lie in the router's own wires and not between pins
and the power grid.

The first three iterations took over two hours. The global route leaves
almost all wiring on M2 to M5, where the cells' pins crowd the tracks, and
almost none on M6 and M7. A trial global route on the same tree with less
room on M2 and M3 (adjustments 0.55 and 0.45, 0.2 above, in a copy of
flow/grt.tcl) kept overflow at 0 and gave +0.23 ps of setup and +4.71 ps of
hold after repair (flow estimate). It moved demand off the lower layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, flat 0.25
     - Demand, trial
   * - M2
     - 154,810
     - 110,700
   * - M3
     - 288,047
     - 230,378
   * - M4
     - 88,874
     - 130,146
   * - M5
     - 68,617
     - 122,197
   * - M6 and M7
     - 3,739
     - 11,269

Those adjustments are now in flow/grt.tcl, and flow/drt.tcl stops the
router after 20 passes so that it always writes its database. The
violations left then go to the ECO stage (flow/eco.tcl, now `make eco`
between drt and final), which has not yet run on this design. Whether the
trial's global route shortens the detailed route is not known until it
runs.

Sign-off on the tree-stage netlist
----------------------------------

``signoff run --only`` on the 4_cts.odb of this tree, with the nets that
share an instance's name renamed as flow/final.tcl now does, and
1_synth.v. These check the netlist, not a routed layout::

    PASS  gatesim      24 of 24 items passed, 285 s
    PASS  size         2 of 2 items passed (46010 of the 100000 cells planned)
    PASS  equiv        6 of 6 items passed (scan_en = 0, test_mode = 0)
    PASS  rtl          6 of 6 items passed, 340 s
    PASS  structure    7 of 7 items passed
    PASS  crossings    11 of 11 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed

Before the rename, gatesim failed on the final netlist because Yosys found
a cell and a net of the same name (``cclk_controller_delay1186``).

Not run on this layout: fill, GDS, extraction, the views, the full
sign-off run and the project's own checks on the final database.
