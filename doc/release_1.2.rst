=====================
Niwot-TOC release 1.2
=====================

Release 1.2 adds register read and clear (configuration sub-opcode 4 on
port 0), the block's first functional change after RTL freeze. It is made
as a netlist ECO on the layout of release 1.1: the frozen RTL, flow,
constraints, testbench, cases, model and ``design.json`` of 1.1 stay as
they are, ``make signoff`` still builds and signs off the 1.1 layout, and
the change is a set of patches (eco/read_clear) and an ECO stage
(flow/eco_read_clear.tcl) on top of it. The ECO layout is built by
the flow of commit 970ef8f; the commits after it change only documents and
run records, so ``make signoff`` of the release commit builds the same
layouts. Release 1.1 stays commit a63449f and release 1.0 commit 43cc874;
each is rebuilt by checking out its commit and running ``make signoff``.

Why
===

The rule "Register writes and drop counts" of the interface makes a write
win over the drop events of its cycle. Software read ``config_dropped`` or
``reserved_dropped`` and then cleared it with a write of 0, so every drop
event between the read and the write, and in the write's own cycle, was
lost without trace. A read and clear returns the count and reloads it with
the drop events of its own cycle, so that every event is counted once
(Niwot-TOC interface, section Register read and clear and drop counts).

Verdict
=======

``make signoff`` of commit 970ef8f (signoff 1.6d, 12 threads), in a fresh
checkout whose build folder held release 1.1's empty-folder build, gave
**SIGNOFF PASS** for the ECO configuration
(``signoff/niwot_toc_read_clear.toml``): 28 checks passed and 6 were not
applicable (lock, antenna, rebuilt, levels, faults, record), the ECO's
goals among the passed ones. The ECO layout's hand-off views (VIEWS PASS), the project's own checks
(clock report: skew at SS 50.2 ps cclk and 58.0 ps pclk, insertion 321.8
and 332.3 ps; SLVT 12.95% of 52,310 cells; utilization 62.50%; controller
simulations on the patched RTL and on the laid-out controllers, shortest
pulse 465.4 ps cclk and 634.6 ps pclk; four-state reset on the patched
RTL; scan flush of the eight chains; scan hops and hold buffers as on 1.1;
floorplan rules) and every fault case passed in the same run, among them
the patch's proof, which rejects the patch without its last rewired pin. The same run signed off the 1.1
layout again (SIGNOFF PASS, 27 passed, with its views, own checks and fault
cases). The 1.1 stages were reused by content stamp; a ``make signoff`` from
an empty build folder was not run. The run record is
runs/16_release_1.2_run.rst.

.. table:: Sign-off figures, release 1.1 against 1.2

   ===========================================  =================================  =================================
   Figure                                       Release 1.1                        Release 1.2
   ===========================================  =================================  =================================
   Setup WNS at SS, TT, FF (func, capture)      +20.3, +272.4, +369.5 ps           +9.7, +251.6, +369.4 ps
   Setup WNS at SS, TT, FF (shift)              +289.9, +459.2, +554.4 ps          +289.9, +459.2, +554.4 ps
   Hold WNS at SS, TT, FF (every mode)          +25.5, +11.9, +2.0 ps              +25.5, +11.9, +2.0 ps
   Slew and capacitance over the limit          0 pins                             0 pins
   Static IR drop, VDD and VSS                  2.73% (19.1 mV), 1.92% (13.5 mV)   2.73% (19.1 mV), 1.92% (13.5 mV)
   Router markers, judged DRC markers           0, 0                               0, 0
   Power on the workload                        86.79 mW                           86.80 mW
   Cells, utilization                           52,205, 62.44%                     52,310, 62.50%
   Standard-cell area                           9,502.3 um2                        9,513.1 um2
   ===========================================  =================================  =================================

The power, the IR drop and the timing of paths that touch a register file
rest on the typical-only model of ``fakeregfile_128x64`` and are estimates.
The worst setup path at SS is a changed one, port 0's FIFO pop into its
read index (+9.7 ps).

.. figure:: ../runs/route_1.2.png

   The ECO layout of release 1.2 (runs/16_release_1.2_run.rst), with the
   266 cells that the ECO added ringed in magenta.

What changed against 1.1
========================

- **Register read and clear.** Sub-opcode 4 on port 0 is answered like a
  register read. For addresses 0 and 1 the response carries the count
  before the request's cycle and the register is loaded with the drop
  events of that cycle (0 to 3 for ``config_dropped``, 0 to 4 for
  ``reserved_dropped``). For addresses 2 to 15 it is a register read. On
  ports 1 to 3 sub-opcode 4 counts in ``config_dropped`` only, and
  ``reserved_dropped`` no longer counts it anywhere. Sub-opcodes 5 to 15
  stay reserved. A read and clear whose response a port reset drops has
  still cleared its register. The interface marks each rule that changed,
  with 1.1's rule beside it.
- **No new register.** A read and clear sets both the read and the write
  flag of the request, the code that neither uses, so the clock tree and
  the scan chains of 1.1 stay as they are.
- **Sources.** eco/read_clear holds the patches of the RTL, the model and
  the testbench; ``make eco-source`` applies them to a copy under
  build/eco_read_clear/src, whose model writes the cases and whose
  ``design.json`` gives the bench that case folder. The ``+test=errors``
  run holds the new cases.
- **Netlist patch.** scripts/eco_patch.py matches the nets of the
  resynthesized RTL to those of the 1.1 layout by function, rebuilds only
  the register inputs that change, splits every new net of more than 12
  loads over buffers of up to ten loads, and has ABC prove the patched
  netlist equal to the resynthesized one: 264 cells added, 161 removed and
  165 pins moved.
- **ECO stage.** flow/eco_read_clear.tcl places the new cells with every
  1.1 cell locked, gives the new loads of a start net that they would take
  over the slew limit a copy of its driver (two NAND2x1 nets here), repairs
  the changed logic with every unchanged cell and net held by
  ``dont_touch``, routes the changed nets, extracts and times the result at
  SS and FF before fill (a second round of repair and route follows if
  anything is under zero), and the frozen final stage fills it and writes
  its database, GDS and parasitics.

Targets of the release
======================

.. table:: Goals of the ECO configuration (signoff/niwot_toc_read_clear.toml)

   ================  ============  =================================
   Figure            Goal          Release 1.2
   ================  ============  =================================
   cells_moved       0             0 (and 0 resized)
   cells_added       at most 400   266
   cells_removed     at most 200   161
   nets_rerouted     at most 2000  785
   cell_area_um2     at most 9600  9,513.1
   power_mw          at most 87.7  86.80 mW
   ================  ============  =================================

Open items
==========

- A read and clear still in port 0's ingress FIFO when a port reset comes
  is lost unexecuted, which the pins cannot tell from a lost response
  (Niwot-TOC interface, section Register read and clear and drop counts).
- A mutant draw other than sign-off's (seed 2) leaves one survivor in the
  changed decode, ``sub_opcode == 4'd2`` stuck at 1 in port 0's
  ``to_block``, which only delays a following register request by a cycle,
  which the interface allows (runs/15_release_1.2_eco_run.rst).
- The rule that gives a start net's new loads a copy of its driver rests on
  the two nets of this patch; a start net with one new load is left to
  sign-off's electrical check.
- The ECO stage's second round (repair and route again when the extracted
  route is under zero) has not run on any layout: no route needed it.
- signoff/pending lists nothing for either configuration.

Hand-off views
==============

``make eco-views`` writes the views of the ECO layout into
``build/eco_read_clear/views`` with the same script as 1.1, and
scripts/check_views checks them. None of the views is committed.
