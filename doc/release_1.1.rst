=====================
Niwot-TOC release 1.1
=====================

Release 1.1 lays out the ``niwot_toc`` block of release 1.0 again, with the
same RTL (frozen at commit b534cb3), outline, constraints and testbench, and
takes back the area and power of the hold buffers. The layout is built by
the flow of commit ce8a57d. The release commit is @@RELEASE_COMMIT@@; the
commits between the two change only documents and run records, so
``make signoff`` of the release commit builds the same layout. Release 1.0
stays commit 43cc874 and is rebuilt by checking out that commit and running
``make signoff`` in an empty build folder.

Verdict
=======

@@VERDICT_TEXT@@

.. table:: Sign-off figures, release 1.0 against 1.1

@@SIGNOFF_TABLE@@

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

@@TARGETS_TABLE@@

Pending
=======

@@PENDING@@

Hand-off views
==============

``make views`` writes the views from the final database into
``build/flow/views``, and scripts/check_views checks them; the list of
views is that of release 1.0 (Niwot-TOC release 1.0, section Hand-off
views).
@@VIEWS@@ None of the views is committed. The integrator's reference is the
Niwot-TOC integration notes.
