Release 1.1 run: chains in tree order, hold margins from measurement
===================================================================

``make signoff`` of commit ce8a57d (signoff 1.6d, 12 threads), in a fresh
checkout with an empty build folder, ran every stage from synthesis to the
sign-off run, the hand-off views, the own checks and their fault cases.
Against release 1.0 (runs/12_closure_run.rst, commit 3e4a1ec) the flow
stitches the scan chains again along the built tree, repairs hold with
margins set from measured gaps (specification, section Hold margins),
estimates clock wires at M5 in every stage, and gives the pclk register
tree a third delay stage sized for the least skew. The RTL, the outline,
the constraints and the testbench are those of 1.0.

@@VERDICT@@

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
     - Cells legalized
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
@@STAGE_ROWS@@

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
@@HOLD_ROWS@@

Every hold buffer is BUFx2_ASAP7_75t_R.

Hold gaps
---------

@@GAPS@@

Clock trees
-----------

@@CLOCKS@@

Targets of the release
----------------------

@@TARGETS@@

Sign-off
--------

@@SIGNOFF@@

Layout
------

@@LAYOUT@@

Not checked, or weak
--------------------

@@WEAK@@
