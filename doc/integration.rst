===========================
Niwot-TOC integration notes
===========================

Niwot-TOC is delivered as one hard block, ``niwot_toc``. The floorplan sets
its core from the synthesized area at 53% utilization, which gives a core of
137.592 um x 137.700 um and a die of 141.912 um x 142.020 um at the default
``FIRE_QUEUE_DEPTH`` of 16. The outline in the LEF is fixed at RTL freeze.
The four port interfaces are on the north edge, ports 0 to 3 from west to
east, each within its quarter of the edge on M5 and M7. The test pins are on the west edge. The clock and reset pins are at
the southwest corner. ``cclk`` and ``cclk_rst_n`` are on the south edge near
the corner, and ``pclk`` and ``pclk_rst_n`` on the west edge just north of the
RAM row.

Clocks
======

============  ==========  ===============================================
Clock         Period      Pin
============  ==========  ===============================================
``cclk``      941.18 ps   South edge at the SW corner, from the NIC PLL
``pclk``      1280 ps     West edge at the SW corner, asynchronous to cclk
``scan_clk``  10 ns       West edge, southmost test pin, shift only
============  ==========  ===============================================

Each PLL clock passes an on-chip clock controller before its tree. The
insertion delay from the block pin, controller included, is at most 350 ps at
SS after the 5% late derate, and the skew is at most 80 ps in each domain.
The port budgets below are measured against the pclk edge at the block pin,
and the insertion delay inside the block is already included in them.

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each must be held low for at least 8 pclk
cycles (10.24 ns). Both must be asserted at power-up. Otherwise they may be
asserted and released in any order.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
``cclk_rst_n``  Resets the core, clears all counts and arms, restarts the
                sequence number at 0 and clears the RAMs in 128 cclk cycles.
                The ports return to service about 140 cclk cycles after release
``pclk_rst_n``  Resets the port side and flushes all FIFOs. Counts and arms are
                kept. Firings not yet taken at the pins are lost, and firings
                are dropped for all ports until the queues run again
=============== ===============================================================

The credit count of each sender must be cleared by the same ``pclk_rst_n``,
because the block returns 16 credits after it. After ``cclk_rst_n`` alone the
sender keeps its credits and the block returns only the missing ones. A
record sent in the few pclk cycles after ``cclk_rst_n`` falls, while
``pN_rx_ready`` is still high, is taken and lost with the core state, and its
credit comes back after the reset. The block never accepts a record while
``pN_rx_ready`` is low.

Port behavior
=============

Configuration is taken on port 0 only, and register responses return on the
firing stream of port 0 with bit 31 set. A receiver that holds
``pN_fire_ready`` low stops the sequencer for all four ports once its queue
is full, so each receiver must take its firings within a bounded time. The
full port protocol is given in the Niwot-TOC interface.

Test pins and tester rules
==========================

=====================  ======  ================================================
Pin                    Width   Use
=====================  ======  ================================================
``test_mode``          1       0 in func, 1 in shift and capture
``scan_en``            1       1 in shift, 0 in func and capture
``test_cap_req``       1       Capture request, asynchronous, rising edge
``test_cap_domain``    1       0 for cclk, 1 for pclk, static per pattern
``scan_in``            8       Chain inputs, on scan_clk
``scan_out``           8       Chain outputs, on scan_clk
=====================  ======  ================================================

The eight chains do not cross domains. At the default depth five are on cclk
(about 2,000 flops each) and three on pclk (about 1,620 flops each), and the
stitched netlist gives the final lengths.

The tester must follow these rules:

* ``scan_en`` changes only while scan_clk is low. Both clock muxes switch at
  that time, and their inputs are then low.
* ``scan_en`` must be low in func, because it is also the test enable of the
  FIFO entry clock gates.
* A capture starts only after ``scan_en`` has been low for 4 cycles of the
  PLL clock of the domain, and ``test_cap_req`` stays low for at least 4 such
  cycles between requests. A wait of 5.12 ns (4 pclk cycles) covers both
  domains.
* Each rising edge of ``test_cap_req`` gives two PLL pulses at full rate in
  the domain selected by ``test_cap_domain``. The other domain receives no
  pulse.
* scan_clk may be stopped low outside shift. The controllers need no scan_clk
  edge to start in func or to issue a capture.

Power
=====

The block supply pins VDD and VSS are on M9, on the mesh of M8 and M9 over
the whole block. Signals route up to M7, and the parent must not route across
the block on any layer except its power connection on M9. Static IR drop is
signed off at 3% per rail (18.9 mV at 0.63 V) from feed points on the M9
mesh at the bump pitch of the parent, assuming 2 mW for each of the eight
RAMs. The feed points assume a bump of each rail every 50 um along a row, on
a 25 um checkerboard of VDD and VSS. A parent with a coarser bump field must
measure the block's drop again with its own feed points. The drops of the parent grid and of the block add. The top-level owner
must therefore count the drop of the block, at most 3% and as measured at
sign-off, as part of the drop budget of the chip.

Port timing
===========

The ``pN_`` ports are timed in func and capture against the pclk rising edge
at the block pin.

================  ========================  ====================================
Ports             Budget                    Meaning for the partner
================  ========================  ====================================
``pN_`` inputs    input delay 640 ps        Data valid at the pin 640 ps after
                                            the edge, held until 640 ps after
                                            it
``pN_`` outputs   output delay 575 ps       Data valid at the pin 575 ps before
                                            the next edge, minimum delay 0
================  ========================  ====================================

Each ``pN_`` output comes straight from a flop at its pin, and each input
goes straight to a flop, except ``pN_fire_ready``, which reaches the egress
load enable of its port through a few gates.

Hand-off views
==============

The Makefile builds the views from the routed database.

================  ==============================================================
View              Content
================  ==============================================================
GDS               Final layout with fill
LEF               Outline, pins, obstructions on M1 to M7, supply pins on M9
Liberty           Timing model of the block at SS and FF, in func mode
Netlist           Verilog of the final design, scan chains included
SPEF              Parasitics extracted from the routed design, at SS and FF
SDC               ``constraints/func.sdc``, ``constraints/shift.sdc`` and
                  ``constraints/capture.sdc``, one per mode
================  ==============================================================

The register-file macros are the kit cells ``fakeregfile_128x64``, whose
Liberty gives typical timing only. The timing figures of the views that
rest on the macros are therefore estimates.
