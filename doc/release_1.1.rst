=====================
Niwot-TOC release 1.1
=====================

Release 1.1 lays out the ``niwot_toc`` block of release 1.0 again, with the
same RTL (frozen at commit b534cb3), outline, constraints and testbench, and
takes back the area and power of the hold buffers. The layout is built by
the flow of commit ce8a57d. The release commit is a63449f; the commits between
the two change only documents and run records, so
``make signoff`` of the release commit builds the same layout. Release 1.0
stays commit 43cc874 and is rebuilt by checking out that commit and running
``make signoff`` in an empty build folder.

Verdict
=======

``make signoff`` of commit ce8a57d, in a fresh checkout with an empty build
folder at 12 threads, gave **SIGNOFF PASS** (signoff 1.6d): 28 checks passed
and 6 were not applicable (frozen, antenna, rebuilt, levels, faults,
record), the release's goals of cell area and power among the passed ones.
The hand-off views, the project's own checks and their fault cases passed
in the same ``make signoff``. The run record is runs/14_release_1.1_run.rst.

.. table:: Sign-off figures, release 1.0 against 1.1

   ===========================================  =================================  =================================
   Figure                                       Release 1.0                        Release 1.1
   ===========================================  =================================  =================================
   Setup WNS at SS, TT, FF (func, capture)      +14.7, +271.1, +375.6 ps           +20.3, +272.4, +369.5 ps
   Setup WNS at SS, TT, FF (shift)              +296.3, +463.0, +557.2 ps          +289.9, +459.2, +554.4 ps
   Hold WNS at SS, TT, FF (every mode)          +22.5, +13.0, +5.5 ps              +25.5, +11.9, +2.0 ps
   Static IR drop, VDD and VSS                  2.75% (19.2 mV), 1.93% (13.5 mV)   2.73% (19.1 mV), 1.92% (13.5 mV)
   Router markers, judged DRC markers           0, 0                               0, 0
   Power on the workload                        87.1 mW                            86.8 mW
   Cells, utilization                           65,558, 67.6%                      52,205, 62.4%
   Standard-cell area                           10,474.6 um2                       9,502.3 um2
   Hold buffers                                 13,255                             128
   Insertion at SS: cclk, pclk, scan_clk        323.1, 332.3, 323.0 ps             321.8, 332.3, 321.2 ps
   Skew at SS: cclk, pclk, scan_clk             52.0, 79.4, 72.6 ps                50.4, 58.1, 50.4 ps
   ===========================================  =================================  =================================

The power, the IR drop and the timing of paths that touch a register file
rest on the typical-only model of ``fakeregfile_128x64`` and are estimates.

What changed against 1.0, and why
=================================

- **Chains in tree order.** Release 1.0 stitched the chains by location
  after global placement, before the tree existed, so 5,782 of the 14,859
  SI hops ran between two branches of a tree (the register tree and the
  trees behind the storage clock gates, up to 60 ps apart) and most of its
  13,255 hold buffers sat on those hops. The tree stage now stitches every
  chain again along the built tree (flow/scan.tcl,
  ``order_chains_by_tree``): 13,798 hops lie on one leaf buffer, 925 across
  leaves of one branch and 128 across branches. The chain counts, lengths,
  domains, end rule and scan ports are those of 1.0. The stitching by
  location after global placement stays, for the early checks.
- **The chain end rule looks through buffers and inverters.** A
  synchronizer's first stage whose D comes through an inverter was not seen
  by 1.0's rule, which the reorder exposed on chain 7.
- **Hold margins from measurement.** 1.0 repaired hold at 15 ps before the
  ECO, sized for a gap of its first layout that the clock rule had caused.
  The margins are now 5 ps on placement parasitics and 2 ps on the global
  route and in the ECO, each from a measured gap (Niwot-TOC specification,
  section Hold margins), and the global route stage repairs the endpoints
  that its route takes under 2 ps.
- **One clock wire model.** Every stage that estimates parasitics takes the
  clock wires at M5, as the tree is built; 1.0's global route stage used
  the platform's clock RC.
- **pclk skew with margin.** The pclk register tree gets a third delay
  stage at the root, sized for the least skew; cclk keeps 1.0's tree.
- **Layout picture.** The picture leaves out the M9 supply pins as well as
  the straps.

Targets of the release
======================

.. table:: Targets of release 1.1

   ====================================  ===============  ===============  ===================================
   Figure                                Release 1.0      Goal             Release 1.1
   ====================================  ===============  ===============  ===================================
   Hold buffers, final layout            13,255           at most 3,000    128 (123 on functional paths)
   Cells, final layout                   65,558           at most 56,000   52,205
   Standard-cell area                    10,474.6 um2     at most 9,900    9,502.3 um2
   Power on the workload                 87.12 mW         lower            86.79 mW
   pclk skew at SS, routed               79.4 ps          at most 70 ps    58.1 ps
   ====================================  ===============  ===============  ===================================

Every target is met. Power by group, release 1.0 against 1.1: register
files 62.8 and 62.79 mW (estimates), clock 8.8 and 8.78 mW, sequential and
combinational 15.5 mW together on 1.0 (its record gives no split) and 12.90
and 2.32 mW on 1.1. Hold buffers by hop class on 1.1: none on a hop inside
one leaf, 1 across leaves of one branch, 4 across branches and 123 on
functional paths.

Pending
=======

signoff/pending is empty: no check is open or waived.

Known weaknesses, none of them a failed check:

- The hold margin after the global route (2 ps) is below the gap measured
  on this layout from the global route to extraction (4.55 ps at the 99th
  percentile); the ECO repaired the one endpoint that it left under zero,
  and hold at FF is +2.0 ps against +5.5 ps on 1.0.
- The DRC deck ran on 45 of the die's 225 windows, and markers in the 18
  rules that stock blocks break too are not judged.
- The detailed route took 1 hour 57 minutes; the cause was not examined.

Hand-off views
==============

``make views`` writes the views from the final database into
``build/flow/views``, and scripts/check_views checks them; the list of
views is that of release 1.0 (Niwot-TOC release 1.0, section Hand-off
views).
Both ran in the ``make signoff`` above and passed (13 views, VIEWS PASS). None of the views is committed. The integrator's reference is the
Niwot-TOC integration notes.
