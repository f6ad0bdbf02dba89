=====================
Niwot-TOC release 1.3
=====================

Release 1.3 mends two faults at the ports and one in the hand-off
constraints, and lays the block out again. The RTL is that of release 1.2
(register read and clear, now in rtl/ and model/ rather than patches) with
the credit check and the core reset of each ingress mended. The flow,
outline, floorplan and limits are those of release 1.1. Release 1.3 is commit 37b9ed0, whose
layout the flow of commit 854640e builds; the commits after it change only
documents. Release 1.2 stays
commit 0fbfe25, release 1.1 commit a63449f and release 1.0 commit 43cc874;
each is rebuilt by checking out its commit and running ``make signoff``.

Why
===

- **A transfer without credit was taken in place of a legal one.** The
  held-credit count took a credit at the pclk edge that raised its pulse on
  ``pN_rx_credit``, so a transfer made in the cycle before the pulse was
  judged against it and taken. The next transfer, which the sender made
  with that credit, was then dropped and counted in ``no_credit_dropped``,
  and the sender, counting pulses, held one credit more than the block.
- **Transfers were taken during a core reset.** The pclk side learnt of a
  core reset only through the FIFO flush handshake, so ``pN_rx_ready`` and
  ``pN_rx_credit`` stayed high for up to five pclk edges after
  ``cclk_rst_n`` fell, and the records transferred then were lost with their
  credits spent.
- **The hand-off SDC left registers untimed.** func held ``test_mode`` at 0
  and shift held ``scan_en`` at 1, which make the enable of each clock
  controller's gate and the test enable of every FIFO storage gate a
  constant 1. OpenSTA passes no clock edge through such a gate, so a parent
  that timed the block with ``niwot_toc_func.sdc`` had no check on the
  registers behind the controllers, and with ``niwot_toc_shift.sdc`` none on
  the storage flops.

Verdict
=======

``make signoff`` in a fresh checkout with an empty build folder (signoff
1.6d, 12 threads), started at commit b86f456 and signed off at 854640e,
which changes only the sign-off configuration, gave **SIGNOFF PASS**: 27
checks passed, and 7 were not applicable (frozen, antenna, rebuilt,
levels, faults, record, and lock, since a fresh checkout has no locked copy
beside it; lock passed 3 of 3 in the development run on the same layout).
The goals of the release passed among them. The hand-off views (15 views,
VIEWS PASS, each SDC read alone timing every register), the project's own
checks (clock report: insertion at SS 324.9 ps cclk, 333.0 ps pclk and
321.9 ps scan_clk, skew 53.2, 53.9 and 53.2 ps; SLVT 14.05% of 52,421
cells; utilization 62.59%; controller simulations on the RTL and on the
laid-out controllers, shortest pulse 465.4 ps cclk and 634.6 ps pclk;
four-state reset; scan flush of the eight chains; scan hops; floorplan
rules) and every fault case passed in the same run. The run record is
runs/17_release_1.3_run.rst.

.. table:: Sign-off figures, release 1.2 against 1.3

   ===========================================  =================================  =================================
   Figure                                       Release 1.2 (ECO on 1.1)           Release 1.3
   ===========================================  =================================  =================================
   Setup WNS at SS, TT, FF (func, capture)      +9.7, +251.6, +369.4 ps            +28.8, +272.4, +363.9 ps
   Setup WNS at SS, TT, FF (shift)              +289.9, +459.2, +554.4 ps          +346.0, +498.8, +586.5 ps
   Hold WNS at SS, TT, FF (every mode)          +25.5, +11.9, +2.0 ps              +27.0, +12.1, +2.2 ps
   Slew and capacitance over the limit          0 pins                             0 pins (worst slew 0.3152 ns)
   Static IR drop, VDD and VSS                  2.73% (19.1 mV), 1.92% (13.5 mV)   2.62% (18.4 mV), 1.97% (13.8 mV)
   Router markers, judged DRC markers           0, 0                               0, 0
   Power on the workload                        86.80 mW                           86.78 mW
   Cells, utilization                           52,310, 62.50%                     52,421, 62.59%
   Standard-cell area                           9,513.1 um2                        9,531.4 um2
   Clock skew, port skew at SS                  58.3 ps, 20.9 ps                   54.7 ps, 20.4 ps
   ===========================================  =================================  =================================

Shift is now timed with ``scan_en`` free, so its setup figures include the
functional paths on ``scan_clk`` and the controllers' own paths, and are not
comparable with release 1.2's. The power, the IR drop and the timing of
paths that touch a register file rest on the typical-only model of
``fakeregfile_128x64`` and are estimates. The worst setup path at SS runs
from the core reset synchronizer to a staging count of port 0 (+28.8 ps).

.. figure:: ../runs/route_1.3.png

   The final layout of release 1.3 (runs/17_release_1.3_run.rst).

What changed against 1.2
========================

- **Credit check.** The held-credit count of each port takes a credit at
  the pclk edge that ends its pulse, so a transfer is judged only against
  credits whose pulse has reached the pins by its cycle, and a pulse in the
  transfer's own cycle counts before it. The pulse still on the pins counts
  into the total that limits the credits, so the held credits and the FIFO
  occupancy still never exceed 16 (Niwot-TOC interface, section Credits).
- **Core reset at the ports.** Each ingress takes the synchronized core
  reset into a ``toc_reset_sync`` on pclk, which gates ``pN_rx_ready`` and
  ``pN_rx_credit``, so both are low from the first pclk edge after
  ``cclk_rst_n`` falls. A record transferred at that edge is discarded and
  its credit counts as spent, and later records wait at the sender
  (Niwot-TOC interface, section Transfers during reset). Synthesis merges
  the four identical synchronizers into one pair of flops,
  ``u_ingress3.u_core_rst_sync``, which stays out of the scan chains like
  the other reset synchronizers.
- **Constraints.** func holds ``scan_en`` at 0 and bounds ``test_mode``
  like an asynchronous input, and shift holds ``test_mode`` and the select
  pins of both controllers' clock muxes at 1 and gives ``scan_en`` the
  input delay of the scan data. The views check reads each handed-off SDC
  alone on the hand-off netlist and fails on a register without a clock
  edge or with an untimed input (Niwot-TOC integration notes, section
  Hand-off views).
- **Sources.** The read and clear of release 1.2 is part of rtl/ and
  model/. The bench and cases stay frozen at release 1.1, and the patches
  in bench/ (read and clear, then the credit and core reset tests) are
  applied to a copy under build/design by ``make src``. The ``+test=errors``
  run ends with transfers on both sides of a credit pulse, and
  ``+test=reset_core`` with 40 core resets while every port sends, so the
  bench keeps its 12 runs. Both runs fail on the RTL of release 1.2.
- **Layout.** A new run of the flow of release 1.1 on the new RTL. The
  ECO of release 1.2 (flow/eco_read_clear.tcl, scripts/eco_patch.py,
  scripts/eco_picture.tcl, eco/read_clear and
  signoff/niwot_toc_read_clear.toml) is not used by this layout; it stays
  in the tree and runs at commit 970ef8f.

Goals of the release
====================

.. table:: Goals of the sign-off configuration (signoff/niwot_toc.toml)

   ================  ============  =================================
   Figure            Goal          Release 1.3
   ================  ============  =================================
   cell_area_um2     at most 9600  9,531.4
   power_mw          at most 87.7  86.78 mW
   ================  ============  =================================

Open items
==========

- The delay from ``cclk_rst_n`` to the port registers runs through the clear
  pins of two reset synchronizers, which neither the constraints nor
  sign-off time. With OpenSTA's clear arcs enabled it is up to 0.94 ns at SS
  on this layout (0.51 ns from ``pclk_rst_n``), under one pclk period, which
  the interface's first-edge rule needs (Niwot-TOC interface, section
  Transfers during reset).
- The flow's own timing after extraction (ECO and final stages) drops about
  1,000 coupling entries of its SPEF (STA-1652), because a tree buffer and
  its output net share a name. Sign-off extracts the layout itself.
- The credit test's own sender drives each record in mid-cycle, once the
  cycle's credit pulse is on the pins, which RTL and zero-delay gate
  simulation allow and a timing-real sender would not.
- The greatest times to service (15 and 105 pclk edges) are derived from
  the steps of the reset sequence; no simulation holds every synchronizer
  one edge late. The bench saw returns at 102 to 103 edges after
  ``cclk_rst_n``.
- From release 1.2: a read and clear still in port 0's ingress FIFO at a
  port reset is lost unexecuted, and a mutant draw other than sign-off's
  (seed 2) leaves one survivor in the read and clear decode.
- From release 1.1: the hold margin after the global route (2 ps) is below
  the gap measured from the global route to extraction (4.65 ps at the
  99th percentile in this run); 144 of the 150 hold buffers are on
  functional paths, most at synchronizer first stages, and were not
  examined one by one; flow/ was not given the style pass or the folding of
  repeated steps that ``duplicates`` found.

Hand-off views
==============

``make views`` writes the views of the final layout into
``build/flow/views``, and scripts/check_views checks them. None of the
views is committed.
