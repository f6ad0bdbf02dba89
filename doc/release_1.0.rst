=====================
Niwot-TOC release 1.0
=====================

Release 1.0 is the signed-off ``niwot_toc`` block: the RTL frozen at commit
b534cb3, laid out by the flow of commit 3e4a1ec. Later commits up to the
release change only documents and run records, so ``make signoff`` of the
release commit builds the same layout.

Verdict
=======

``make signoff`` of commit 3e4a1ec gave **SIGNOFF PASS** (signoff 1.6d): 28
checks passed and 6 were not applicable (frozen, antenna, rebuilt, levels,
faults, record). The hand-off views, the project's own checks and their
fault cases passed in the same run. The run record is
runs/12_closure_run.rst.

.. table:: Sign-off figures

   ===========================================  ====================================
   Figure                                       Value
   ===========================================  ====================================
   Setup WNS at SS, TT, FF (func, capture)      +14.7, +271.1, +375.6 ps
   Setup WNS at SS, TT, FF (shift)              +296.3, +463.0, +557.2 ps
   Hold WNS at SS, TT, FF (every mode)          +22.5, +13.0, +5.5 ps
   Static IR drop, VDD and VSS                  2.75% (19.2 mV), 1.93% (13.5 mV)
   Router markers, judged DRC markers           0, 0
   Power on the workload                        87.1 mW
   Cells, utilization                           65,558, 67.6%
   ===========================================  ====================================

The power, the IR drop and the timing of paths that touch a register file
rest on the typical-only model of ``fakeregfile_128x64`` and are estimates.

Pending
=======

signoff/pending is empty: no check is open or waived.

Known weaknesses, none of them a failed check:

- pclk skew is 79.4 ps at SS on the routed tree, against 80 ps.
- About 13,300 hold buffers close hold, most of them on SI hops between
  branches of a tree.
- The DRC deck ran on 45 of the die's 225 windows, and markers in the 18
  rules that stock blocks break too are not judged.

Hand-off views
==============

``make views`` writes them from the final database into
``build/flow/views``, and scripts/check_views checks them. Both ran in the
``make signoff`` above and passed (VIEWS PASS). None of the views is
committed.

.. table:: Views

   ========================================  ============================================
   Files                                     Built with
   ========================================  ============================================
   ``niwot_toc.gds``                         The final stage's GDS, which sign-off read
   ``niwot_toc.lef``                         ``write_abstract_lef``, with obstructions
                                             over the whole die to M8 and the M9
                                             supply pins
   ``niwot_toc_{func,shift}_{ss,ff}.lib``    ``write_timing_model``, one corner per
                                             session, extracted parasitics, no
                                             driving cells
   ``niwot_toc.v``, ``niwot_toc_pg.v``       ``write_verilog``, without and with supply
                                             pins
   ``niwot_toc_{ss,ff}.spef``                The final stage's extraction
   ``niwot_toc_{func,shift,capture}.sdc``    ``write_sdc`` per mode, read back on
                                             ``niwot_toc.v`` with no unmatched object
   ========================================  ============================================

No arc of capture differs from func on this layout, so no capture model is
handed off. The integrator's reference is the Niwot-TOC integration notes.

Rebuild from an empty build folder
==================================

The layout of record was built stage by stage by make on committed scripts,
from an empty build folder, with the ECO stage and the stages after it run
twice (runs/12_closure_run.rst). One uninterrupted ``make signoff`` of commit
3e4a1ec was then run in a fresh checkout with an empty build folder, at 12
threads. Its sign-off run gave SIGNOFF PASS with the same figures as the
layout of record (setup +14.666 ps, hold +5.535 ps, 87.119 mW, 358,938 um of
wire, 65,558 cells, 2.75% drop), and its global and detailed routes matched step for step (overflow
0, 19,733 markers after the first detailed-route pass, 0 at the end).
