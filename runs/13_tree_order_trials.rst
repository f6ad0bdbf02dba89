Tree order and hold margin trials
=================================

These trials judged the chain order and the hold margin at the tree and
global route stages, before the run of record. Each ran flow/cts.tcl on
the same placed database, made by ``make place`` from commit dbdc54c with
the clock wire model of every stage set to M5 (the change that commit
21cbd3e carries; placement uses ideal clocks, so the placement is that of
release 1.0: 50,747 cells, legalized HPWL 272,961.7 um). Each trial ran at
5 threads in a build folder of its own. The figures are the flow's own, on
placement parasitics, with hold at FF and setup at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Chain order
     - Hold margin
     - Script
   * - location, 15 ps
     - by location (release 1.0)
     - 15 ps, as release 1.0
     - flow/cts.tcl of 21cbd3e with the reorder left out and the margin
       set to 15 ps
   * - location, 5 ps
     - by location
     - 5 ps
     - flow/cts.tcl of 21cbd3e with the reorder left out
   * - tree, 5 ps
     - along the tree
     - 5 ps
     - flow/cts.tcl of 21cbd3e, except that the register-tree delay target
       was 45 ps for cclk too, which put a delay stage on the cclk
       register tree (see Clock trees below)

Hop classes
-----------

A hop is one flop's QN to the next flop's SI. Its class comes from the two
flops' clock pins: one leaf buffer, two leaves of one branch, or two
branches, where a branch is the register tree or the tree behind one
storage clock gate (flow/scan.tcl, ``hop_class``). The eight chain heads
are hops from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Order
     - One leaf
     - Across leaves of one branch
     - Across branches
   * - by location
     - 3,454
     - 5,615
     - 5,782
   * - along the tree
     - 13,797
     - 926
     - 128

The tree order's chain table (reports/scan_chains_tree.txt of the tree
trial). The last two columns count the hops whose capturing flop's clock
arrives later than the launching flop's, and the largest such difference,
at the placement estimate at SS; most are hops inside one leaf, by a
picosecond or two.

.. code-block:: text

    chain domain flops leaves leaf_hops branch_hops across_hops later_capture_hops worst_capture_later_ps
    0 cclk 2002  84 1918  83  0 1062  7.4
    1 cclk 2002  85 1917  84  0 1071 12.6
    2 cclk 2002  85 1917  84  0 1092 13.3
    3 cclk 2002  86 1916  85  0 1090 18.9
    4 cclk 2003 175 1828 110 64 1065 19.4
    5 pclk 1616 202 1414 176 25  867  5.0
    6 pclk 1616 203 1413 177 25  872  7.5
    7 pclk 1616 142 1474 127 14  863 18.7

Hold buffers at the tree stage
------------------------------

Counted by name (``hold`` and a number, as repair_timing names them) and
classed by the hop that they lie on (flow/scan.tcl,
``hold_buffer_classes``); a buffer on no SI hop is on a functional path.
Every hold buffer is BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - Trial
     - Endpoints under the margin, first repair
     - First repair
     - Second repair
     - One leaf
     - One branch
     - Across branches
     - Functional
     - Cells legalized, farthest move
   * - location, 15 ps
     - 10,022
     - 10,002
     - 1,173
     - 777
     - 3,572
     - 6,572
     - 254
     - 15,375, 10.53 um
   * - location, 5 ps
     - 3,041
     - 3,192
     - 292
     - 0
     - 406
     - 2,953
     - 125
     - 7,229, 4.59 um
   * - tree, 5 ps
     - 98
     - 168
     - 3
     - 0
     - 1
     - 4
     - 166
     - 3,967, 4.64 um

The location trial at 15 ps repeats release 1.0's tree stage exactly
(10,002 and 1,173 buffers, 10.53 um, worst hold +14.55 ps and setup
-0.12 ps: runs/12_closure_run.rst). Of its 11,175 buffers, 6,572 lie on hops
across branches and 777 on hops inside one leaf. The margin alone takes the
count to 3,484 and the hops inside one leaf to none; the tree order takes it
to 171, of which 166 are on functional paths, mostly the first stages of
synchronizers. From the same 272,962 um of legalized HPWL after the tree
was built, the stage ended at 281,971 um in the tree trial, 294,752 um in
the location trial at 5 ps and 300,905 um at 15 ps: the longer SI wires of
the tree order and its 171 buffers added 9,009 um, the location order's
buffers 21,790 um and 27,943 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold (ps)
     - Cells
   * - location, 15 ps
     - -0.12
     - +14.55
     - 63,226 (release 1.0's tree stage)
   * - location, 5 ps
     - +0.07
     - +4.91
     - not counted
   * - tree, 5 ps
     - +0.01
     - +5.03
     - 52,217 (legalizer count)

Clock trees
-----------

The tree stage delays the register tree of each domain by whole buffer
stages until the domain's skew meets a target, and now sizes the last stage
for the least skew. Arrivals at SS on placement parasitics, from the
stage's log, with ``plain`` the register tree and ``gated`` the trees behind
the storage clock gates:

.. code-block:: text

    pclk: plain 240.4 to 271.2 ps, gated 323.4 to 337.9 ps, skew 97.5 ps
    pclk: plain 258.1 to 289.3 ps, gated 318.8 to 333.3 ps, skew 75.3 ps
    pclk: plain 274.9 to 306.2 ps, gated 318.8 to 333.3 ps, skew 58.4 ps   (release 1.0 stops here)
    pclk: plain 291.8 to 323.0 ps, gated 318.8 to 333.3 ps, skew 41.5 ps
    pclk: last register stage BUFx24_ASAP7_75t_SL, skew 36.5 ps
    pclk: last register stage BUFx16f_ASAP7_75t_SL, skew 41.5 ps
    pclk: last register stage BUFx12f_ASAP7_75t_SL, skew 44.3 ps
    pclk: last register stage BUFx10_ASAP7_75t_SL, skew 39.3 ps
    pclk: last register stage BUFx8_ASAP7_75t_SL, skew 36.3 ps
    pclk: plain 296.4 to 327.6 ps, gated 318.1 to 332.7 ps, skew 36.3 ps

The register tree itself spreads over 31 ps (pclk) and 41 ps (cclk), which
bounds what the stages can reach. In the tree trial the cclk target was also
45 ps, which added a stage to the cclk register tree and took its insertion
to 350.7 ps at SS in scripts/clock_report.tcl, over the 350 ps limit. The
flow of record therefore keeps cclk at 60 ps, where its tree takes no stage,
as in release 1.0. Tree-stage clock report (scripts/clock_report.tcl, func,
SS, late derate):

.. list-table::
   :header-rows: 1

   * - Trial
     - cclk insertion, skew
     - pclk insertion, skew
     - scan_clk insertion, skew
   * - location trials (release 1.0 tree)
     - 338.5, 48.3 ps
     - 334.3, 59.8 ps
     - 345.1, 69.6 ps
   * - tree, 5 ps (cclk stage)
     - 350.7, 40.1 ps
     - 334.3, 38.3 ps
     - 357.2, 60.3 ps

Global route of the tree trial
------------------------------

flow/grt.tcl of 21cbd3e ran on the tree trial's database at 6 threads. Its
hold repair on placement parasitics before the route found no endpoint
under 5 ps, since both stages now estimate clock wires alike (release 1.0
found 2,147 here, with the platform's clock wire RC). The route had no
overflow (444,567 um of global route). The flow then measured the hold gap
from placement to global route:

.. code-block:: text

    hold gap placement to global route: 18213 endpoints under 30 ps before, estimate above this
    one by 15.78 ps at most, 3.49 ps at the 99th percentile, -0.49 ps on mean; 4 now under zero

Setup on the global route's parasitics was -28.3 ps before repair, and
-16.4 ps after 196 iterations of repair_timing, when the trial was stopped
to free the cores for the run of record. Its hold after the route was not
measured. The margins that these figures set are derived in the
specification, section Hold margins.
