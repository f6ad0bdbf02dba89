Release 1.1 run: chains in tree order, hold margins from measurement
====================================================================

``make signoff`` of commit ce8a57d (signoff 1.6d, 12 threads), in a fresh
checkout with an empty build folder, ran every stage from synthesis to the
sign-off run, the hand-off views, the own checks and their fault cases.
Against release 1.0 (runs/12_closure_run.rst, commit 3e4a1ec) the flow
stitches the scan chains again along the built tree, repairs hold with
margins set from measured gaps (specification, section Hold margins),
estimates clock wires at M5 in every stage, and gives the pclk register
tree a third delay stage sized for the least skew. The RTL, the outline,
the constraints and the testbench are those of 1.0.

**SIGNOFF PASS**: 28 checks passed, 6 were not applicable (frozen, antenna,
rebuilt, levels, faults, record), and the goals of the release in the
sign-off configuration passed (cell area 9,502.3 um2 against at most 9,900,
power 86.789 mW against at most 87.1). In the same ``make signoff`` the hand-off views (13 views, VIEWS PASS),
the own checks (clock report, Vt share, utilization, controller simulation
on RTL and on the laid-out controllers, four-state reset, scan flush of all
eight chains, floorplan rules) and every fault case passed; the scan hop
report (scripts/scan_hops.tcl) printed the hold buffer classes below.

Attempts before this run
------------------------

Three earlier ``make signoff`` runs of this work, each from an empty build
folder, were stopped:

- Commit 21cbd3e was stopped in synthesis. It held a copy of the bench's
  pending list beside signoff/pending, and with two lists of open items
  signoff stops before any check (``SIGNOFF ERROR``). Commit 808c436
  removes the copy; the lock check passes without it.
- Commit 808c436 was stopped after its tree stage. Its chain 7 ended on
  ``u_ingress3.u_fifo.u_r_gray_sync.first_stage[4]_reg``, the first stage of
  a synchronizer whose D comes from the cclk Gray register through an
  inverter, which the end rule did not look through. Commit 5a4d2ea makes
  the rule follow buffers and inverters (128 first stages among the scan
  flops). On the tree stage of 5a4d2ea chain 7 ends on
  ``u_ingress3.u_fifo.w_hold_reg``, and ``signoff run --only crossings``
  passed on that netlist.
- Commit 5a4d2ea stopped at the end of its global route stage, before
  writing the database: the stage called ``print_hold_buffer_classes``
  without reading flow/scan.tcl. Commit ce8a57d reads it. The stage's
  figures up to that point equal those of this run's global route.

Chain order
-----------

The tree stage stitched the chains along the tree
(reports/scan_chains_tree.txt). Hops are classed by the clock pins of the
two flops: one leaf buffer, two leaves of one branch, or two branches. The
last two columns count the hops whose capturing clock arrives later than
the launching one at the placement estimate at SS, and the largest such
difference; almost all of them are inside one leaf.

.. code-block:: text

    chain domain flops first last leaves leaf_hops branch_hops across_hops later_capture_hops worst_capture_later_ps
    0 cclk 2002 u_fire_queue2.u_fifo.g_entry[10].word[8]_reg u_bank3.b1_count[2]_reg 175 1827 110 64 1052 14.5
    1 cclk 2002 u_bank3.b1_count[6]_reg u_ingress3.g_stage[2].entry1[13]_reg 84 1918 83 0 1079 7.4
    2 cclk 2002 u_ingress3.g_stage[2].entry0[13]_reg u_bank0.h2_arm[6]_reg 85 1917 84 0 1063 13.3
    3 cclk 2002 u_bank0.b1_arm[49]_reg u_ingress2.g_stage[3].entry1[56]_reg 85 1917 84 0 1098 8.4
    4 cclk 2003 u_ingress2.g_stage[3].entry0[56]_reg u_ingress1.g_stage[1].entry1[61]_reg 85 1918 84 0 1097 18.9
    5 pclk 1616 u_ingress0.u_fifo.g_entry[14].word[15]_reg u_ingress0.u_fifo.g_entry[2].word[20]_reg 202 1414 176 25 867 5.0
    6 pclk 1616 u_ingress0.u_fifo.g_entry[2].word[0]_reg u_ingress2.u_fifo.g_entry[11].word[18]_reg 203 1413 177 25 872 7.5
    7 pclk 1616 u_ingress2.u_fifo.g_entry[11].word[35]_reg u_ingress3.u_fifo.w_hold_reg 142 1474 127 14 862 18.7

.. list-table:: Hops by class
   :header-rows: 1

   * - Order
     - One leaf
     - Two leaves of one branch
     - Two branches
   * - by location (release 1.0, and this run's placement)
     - 3,454
     - 5,615
     - 5,782
   * - along the tree (this run)
     - 13,798
     - 925
     - 128

Stage figures
-------------

Setup at SS and hold at FF are the flow's own, on the stage's parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells (legalizer count)
     - Hold buffers added
     - Note
   * - place
     - +3.0 cclk, +256.5 pclk (ideal clocks)
     - -6.1 (ideal clocks)
     - 50,747
     - 0
     - the placement of release 1.0
   * - tree
     - +0.01
     - +5.08
     - 52,162
     - 111 + 7
     - legalization after the first hold repair moved 3,882 cells, the
       farthest 4.59 um (1.0: 15,375 cells, 10.53 um)
   * - global route
     - -31.8 before repair, +0.32 after
     - -0.84 before repair, +1.82 after
     - 52,199
     - 8
     - overflow 0; no endpoint under 5 ps on placement parasitics before
       the route (1.0: 2,147)
   * - detailed route
     - +20.33 (extracted, in the ECO stage)
     - -1.80 (extracted, in the ECO stage)
     - 52,199
     - 0
     - 0 violations after pass 6; 1 h 57 min in all (passes 0 to 3 took
       29, 42, 26 and 13 minutes)
   * - ECO
     - +20.32
     - +2.01
     - 52,201 (52,205 cells in scripts/vt_share.tcl, which counts the
       fixed ones too)
     - 2
     - 2 cells new, 4 nets rerouted, 0 violations after three ECO route
       passes of about 20 minutes each

Hold buffers by hop class
-------------------------

Counted by name (``hold`` and a number, as repair_timing names them) on the
stage's database and classed by the SI hop that they lie on
(flow/scan.tcl); a buffer on no SI hop is on a functional path, mostly at a
synchronizer's first stage. Release 1.0's tree stage is the trial that
repeats it exactly (run record Tree order and hold margin trials); its
global route and ECO stages added 2,075 and 5 buffers that were not
classed.

.. list-table::
   :header-rows: 1

   * - Layout
     - One leaf
     - One branch
     - Two branches
     - Functional
     - Total
   * - release 1.0, tree stage
     - 777
     - 3,572
     - 6,572
     - 254
     - 11,175
   * - release 1.0, final layout
     - not classed
     - not classed
     - not classed
     - not classed
     - 13,255
   * - this run, tree stage
     - 0
     - 1
     - 4
     - 113
     - 118
   * - this run, global route stage
     - 0
     - 1
     - 4
     - 121
     - 126
   * - this run, final layout
     - 0
     - 1
     - 4
     - 123
     - 128

Every hold buffer is BUFx2_ASAP7_75t_R.

Hold gaps
---------

The flow prints the gap between a stage's hold estimate and a later view
of the same endpoints, over the endpoints under 30 ps at the earlier view
(earlier slack less later slack, so a positive gap is optimism of the
earlier view; specification, section Hold margins):

.. code-block:: text

    hold gap placement to global route: 18931 endpoints under 30 ps before, estimate above this one
      by 16.66 ps at most, 3.24 ps at the 99th percentile, -0.59 ps on mean; 2 now under zero
    hold gap global route to extraction: 18173 endpoints under 30 ps before, estimate above this one
      by 11.05 ps at most, 4.55 ps at the 99th percentile, 0.77 ps on mean; 1 now under zero
    hold gap placement to extraction: 18931 endpoints under 30 ps before, estimate above this one
      by 22.84 ps at most, 4.98 ps at the 99th percentile, 0.18 ps on mean; 1 now under zero

The placement margin of 5 ps covered the placement to extraction gap of 99%
of the endpoints (4.98 ps). The global route to extraction gap is larger per
endpoint than the 1.4 ps that release 1.0 gave for its worst endpoint alone:
4.55 ps at the 99th percentile, against the route margin of 2 ps. It cost
one endpoint under zero before the ECO (-1.80 ps), which the ECO mended with
two buffers. A route margin of 5 ps would match the measured gap; it is left
at 2 ps in this release, as the specification states.

.. list-table:: Hold at FF, flow against sign-off
   :header-rows: 1

   * - Parasitics
     - Worst hold (ps)
   * - placement, end of the tree stage
     - +5.08
   * - global route, end of the global route stage
     - +1.82
   * - extracted route, ECO stage before its repair
     - -1.80
   * - extracted route after the ECO, final stage (flow/final.tcl)
     - +2.01
   * - sign-off, every mode, FF
     - +2.015

Clock trees
-----------

scripts/clock_report.tcl on the final layout, with the extracted
parasitics and the late derate, against release 1.0's routed tree:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Release 1.0 insertion SS / FF
     - Release 1.0 skew SS / FF
   * - cclk
     - 321.8 / 217.5
     - 50.4 / 35.8
     - 323.1 / 218.7
     - 52.0 / 36.9
   * - pclk
     - 332.3 / 216.1
     - 58.1 / 32.8
     - 332.3 / 213.3
     - 79.4 / 43.1
   * - scan_clk
     - 321.2 / 216.9
     - 50.4 / 37.2
     - 323.0 / 218.4
     - 72.6 / 51.6

At the tree stage pclk read 38.3 ps (release 1.0: 59.8 ps), so routing added
19.8 ps, as on 1.0. The third stage of the pclk register tree is a
BUFx8_ASAP7_75t_SL, the size that gave the least skew (36.3 ps on the
stage's estimate, against 41.5 ps for a BUFx16f). The pclk insertion at FF
is 2.8 ps later than on 1.0.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (3e4a1ec)
     - Goal
     - This run (ce8a57d)
     - Met
   * - Hold buffers in the final layout, by name (all BUFx2_ASAP7_75t_R)
     - 13,255
     - at most 3,000
     - 128 (0 on one leaf, 1 on one branch, 4 across branches, 123
       functional)
     - yes
   * - Cells in the final layout (scripts/vt_share.tcl)
     - 65,558
     - at most 56,000
     - 52,205
     - yes
   * - Standard-cell area (sign-off)
     - 10,474.6 um2
     - at most 9,900 um2
     - 9,502.3 um2
     - yes, sign-off goal
   * - Power on the workload (sign-off, TT)
     - 87.12 mW
     - lower
     - 86.79 mW
     - yes, sign-off goal (at most 87.1)
   * - pclk skew at SS, routed (scripts/clock_report.tcl)
     - 79.4 ps
     - at most 70 ps
     - 58.1 ps
     - yes

.. list-table:: Power by group on the workload (sign-off, func, TT)
   :header-rows: 1

   * - Group
     - Release 1.0
     - This run
   * - Register files (macro)
     - 62.8 mW
     - 62.79 mW
   * - Clock
     - 8.8 mW
     - 8.78 mW
   * - Sequential
     - 15.5 mW for the two groups together; the 1.0 record gives no split
     - 12.90 mW
   * - Combinational
     - (with sequential)
     - 2.32 mW
   * - Total
     - 87.12 mW
     - 86.79 mW

The power fell by 0.33 mW (0.4%). The register files' 62.8 mW, an
estimate, dominate, and the sequential and combinational groups together
fell from 15.5 to 15.2 mW.

Sign-off
--------

.. code-block:: text

    PASS  slack        63 of 63 items passed, 269 s
    PASS  routing      6 of 6 items passed, 595 s
    PASS  power        4 of 4 items passed, 789 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  clocks       15 of 15 items passed, 1083 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS niwot_toc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Setup WNS at SS, TT, FF, func and capture (ps)
     - +14.7, +271.1, +375.6
     - +20.3, +272.4, +369.5
   * - Setup WNS at SS, TT, FF, shift (ps)
     - +296.3, +463.0, +557.2
     - +289.9, +459.2, +554.4
   * - Hold WNS at SS, TT, FF, every mode (ps)
     - +22.5, +13.0, +5.5
     - +25.5, +11.9, +2.0
   * - Static drop, VDD and VSS
     - 2.75% (19.2 mV), 1.93% (13.5 mV)
     - 2.73% (19.1 mV at clkbuf_5_2_0_cclk_tree_regs), 1.92% (13.5 mV at
       u_bank1.b1_arm[14]_reg)
   * - Router markers, judged deck markers
     - 0, 0
     - 0, 0 (45 of 225 windows; 70,786 markers in the 18 rules that stock
       blocks break are not judged)
   * - Worst slew, clock pin slew at TT
     - 0.3154 ns, 25.6 ps
     - 0.3171 ns, 25.2 ps
   * - pclk port register skew at SS
     - 39.0 ps
     - 20.9 ps (limit 64 ps)
   * - Signal wire, vias
     - 358,938 um, 638,264
     - 336,391 um, 569,205
   * - Utilization
     - 67.6%
     - 62.4%

Hold at FF is now +2.0 ps: the ECO repairs to its margin of 2 ps, where 1.0
repaired to 5 ps. The worst hold endpoint is the same in every mode.

Layout
------

.. image:: route.png

The final layout (runs/route.png), drawn by flow/final.tcl without the
supply straps and the M9 supply pins and reduced to 600 pixels with
ImageMagick: the eight register files in the south band, the port pins on
the north edge, the test pins on the west edge, and the signal wiring on M2
to M7 over the cell rows. The grey margins are cell rows with fill only.

Not checked, or weak
--------------------

- The route margin of 2 ps is below the measured global route to
  extraction gap at the 99th percentile (4.55 ps). The ECO closed the one
  endpoint that it left under zero, and sign-off's hold at FF is +2.0 ps,
  against +5.5 ps on 1.0.
- The detailed route took 1 hour 57 minutes, and the ECO's route of four
  nets three passes of about 20 minutes each over the whole die; release
  1.0's detailed route took 38 minutes on another machine. The cause was not
  examined.
- 123 of the 128 hold buffers are on functional paths, most at the first
  stages of synchronizers; they were not examined one by one.
- The power fell by only 0.4%, since the register files' estimate dominates.
- The tree order's crossings run from the later clock to the earlier one
  only as far as the walk's order allows: 7,990 hops have the capturing
  clock later, almost all inside one leaf, by up to 18.9 ps.
- pclk insertion at FF is 216.1 ps against 213.3 ps on 1.0.
