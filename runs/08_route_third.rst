Route of the third tree
=======================

flow/grt.tcl and flow/drt.tcl of commit 2a2b8ce, run by make at 8 threads
on the 4_cts.odb of runs/07_tree_third.rst.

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

The route had not finished when this record was written. The first three
iterations took over two hours because the global route leaves almost all
wiring on M2 to M5, where the cells' pins crowd the tracks, and almost none
on M6 and M7. A global route with less room on M2 and M3 (adjustments 0.55
and 0.45, 0.2 above) moved about 44,000 track units off M2 in a trial that
was stopped during its repair, before any detailed route. That change, made
at global route, is the next step to shorten the detailed route.

Not yet run on this layout: fill, GDS, extraction, the views, the full
sign-off run and the project's own checks on the final database.
