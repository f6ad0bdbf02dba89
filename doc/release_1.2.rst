=====================
Niwot-TOC release 1.2
=====================

Release 1.2 adds register read and clear (configuration sub-opcode 4 on
port 0), the block's first functional change after RTL freeze. It is made
as a netlist ECO on the layout of release 1.1: the frozen RTL, flow,
constraints, testbench, cases, model and ``design.json`` of 1.1 stay as
they are, ``make signoff`` still builds and signs off the 1.1 layout, and
the change is a set of patches (eco/read_clear) and an ECO stage
(flow/eco_read_clear.tcl) on top of it. Release 1.1 (commit a63449f) stays
the current release, and release 1.0 is commit 43cc874.

Why
===

The rule "Register writes and drop counts" of the interface makes a write
win over the drop events of its cycle. Software read ``config_dropped`` or
``reserved_dropped`` and then cleared it with a write of 0, so every drop
event between the read and the write, and in the write's own cycle, was
lost without trace. A read and clear returns the count and reloads it with
the drop events of its own cycle, so that every event is counted once
(Niwot-TOC interface, section Register read and clear and drop counts).

Status
======

Release 1.2 is not released. Its ECO layout is not signed off: after the
ECO stage's first route, two inputs of the request registers miss setup by
10.4 and 1.6 ps at SS and 24 pins exceed the slew limit at SS, all on one
new net of 54 loads, and the second round of repair and route was not run.
The patch now splits such nets over buffers. With it, a run of the ECO
stage by hand on the development build met setup (+7.3 ps) and hold (+2.0
ps) once extracted, and sign-off's slack check passed, but 24 pins of a
start net to which the patch adds four loads still exceed the slew limit at
SS. The figures of the first
route's layout and the checks that passed on it are in the run record
Release 1.2 ECO run (runs/15_release_1.2_eco_run.rst).

.. figure:: ../runs/route_1.2_eco.png

   The ECO layout after its first route (run record Release 1.2 ECO run),
   not signed off, with the 246 cells that the patch added ringed in
   magenta.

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
  the register inputs that change, and has ABC prove the patched netlist
  equal to the resynthesized one (246 cells added, 161 removed and 165 pins
  moved in the layout of the run record; 264 added with the buffers that
  now split its wide nets).
- **ECO stage.** flow/eco_read_clear.tcl places the new cells with every
  1.1 cell locked, repairs the changed logic with every unchanged cell and
  net held by ``dont_touch``, routes the changed nets, extracts and times
  the result at SS and FF before fill, and the frozen final stage fills it
  and writes its database, GDS and parasitics.

Targets of the release
======================

.. table:: Goals of the ECO configuration (signoff/niwot_toc_read_clear.toml)

   ================  ============  =================================
   Figure            Goal          ECO layout, first route
   ================  ============  =================================
   cells_moved       0             0
   cells_added       at most 400   246
   cells_removed     at most 200   161
   nets_rerouted     at most 2000  748
   cell_area_um2     at most 9600  9,511.1
   power_mw          at most 87.7  86.80 mW
   ================  ============  =================================

Pending
=======

The release is open; signoff/pending has no row for the ECO configuration,
whose failed checks are listed in its run record.

Hand-off views
==============

``make eco-views`` writes the views of the ECO layout into
``build/eco_read_clear/views`` with the same script as 1.1, and
scripts/check_views checks them. None of the views is committed.
