Release 1.2 ECO run: register read and clear on the 1.1 layout
================================================================

``make signoff`` of commit c141a6d (signoff 1.6d, 12 threads) signed off
the layout of release 1.1 with ``signoff/niwot_toc.toml`` and, beside it,
applied the read and clear ECO to that layout. The stages of the 1.1 layout
were not built again: the build folder was the one that the release 1.1 run
built from empty (runs/14_release_1.1_run.rst, commit ce8a57d), and every
stage from synthesis to the final stage reported its inputs unchanged,
since rtl/, flow/ up to the final stage and constraints/ are those of 1.1
byte for byte. A ``make signoff`` from an empty build folder, about 4 hours
10 minutes for the 1.1 layout alone, was not run.

**Release 1.1, SIGNOFF PASS** again at c141a6d: 27 checks passed, and the
hand-off views (VIEWS PASS), the own checks and every fault case passed,
with the figures of runs/14.

**The ECO is not signed off.** Its first route left two register inputs 10.4
ps short of setup at SS and 24 pins over the slew limit at SS, all on one
new net of 54 loads. The run was stopped in the ECO stage's second round (a
setup repair that could not reach those paths and a second route of about
70 minutes), since no second route, fill and sign-off run could end within
the session. The first route's database was then filled by the frozen final
stage and signed off with the ECO's configuration as it stood
(``signoff run signoff/niwot_toc_read_clear.toml -D
eco=build/eco_read_clear_r1``, not recorded): **SIGNOFF FAIL**, 23 checks
passed, and slack, electrical, power, ir, goals and record failed. Slack
and electrical are the two faults above. Power and ir could not run,
because the configuration named the power workload by the run name of 1.1
(``test=workload``), which the copy's runs no longer carry
(``test=workload,cases=cases``), and goals and record followed from that.
The configuration was corrected, and power, ir and goals were run again on
the same layout: power 86.80 mW (goal at most 87.7; 1.1: 86.79), of which register files 62.79, clock 8.79, sequential 12.90 and combinational 2.32, and static drop 2.73% (19.1 mV) on VDD and 1.92% (13.5 mV) on VSS, both passed (``--only power,ir,goals``).

Equivalence with the resynthesized netlist and with the patched RTL, LVS,
the gate-level bench, crossings, structure, routing, DRC and ``[frozen]``
all passed on this layout. The hand-off views, the own checks and the fault
cases of the ECO layout were not run.

The change
----------

Configuration sub-opcode 4 on port 0 becomes register read and clear
(Niwot-TOC interface, section Register read and clear and drop counts). The
RTL change is eco/read_clear/rtl.patch: port 0's ``to_block`` takes
sub-opcode 4, ``reserved_drop`` starts at sub-opcode 5, a read and clear
sets both the read and the write flag of the request (the code that neither
uses), and each drop count reloads the events of its cycle on a clear. No
register is added. The model, the testbench and the cases are patched the
same way (eco/read_clear/model.patch and bench.patch), into a copy under
build/eco_read_clear/src with its own case folder; the frozen 1.1 sources
are not touched.

The netlist patch
-----------------

The patched RTL was synthesized by the frozen synthesis script (48,650
cells, 14,877 flops; 1.1: 48,985 and 14,877). scripts/eco_patch.py simulated
that netlist and the 1.1 final netlist on the same random values of every
register, port and register-file output, matched each net of the new
netlist to a net of 1.1 with the same function, and rebuilt in 1.1 every
register input whose function differs. 705 registers of the new netlist
carry another name than in 1.1 (the sequencer's slot arrays and one FIFO
lap bit, which synthesis names after an arbitrary member of equal
registers), and were paired by their next-state functions. ABC's ``cec``
then checked every register, register-file and port input of the patched
1.1 netlist against the new netlist; each counterexample joined the values
of the next round. Round 9 was proved equal.

.. code-block:: text

    round 1: sinks whose function changed: 55; cells added 157, removed 42; counterexample at ('_18946_', '_18953_')
    ...
    round 9: sinks whose function changed: 109; cells added 246, removed 161; proved equal
    ECO PATCH PASS: 246 cells added, 165 pins moved, 161 cells removed

The 109 register inputs that changed are the two drop counts (48), the
request data and address (28), the request flags and valid bit (3), port
0's FIFO read pointer (26: one-hot select, index, Gray count and the cleared
flag) and the four ports' ``drop_reserved`` (4). A register input whose 1.1
gate only changes an input (the capture enable of the request registers,
for example) keeps its gate, whose input is moved (38 gates); where the new
function is the old one under an enable or a select (the high bits of each
drop count, cleared by the read and clear), a gate is added after the old
net; elsewhere the new netlist's gates are copied back to the nearest
matched nets, without its buffers.

.. table:: Cells of the netlist patch (build/eco_read_clear/logs/eco_patch.log)

   =================  =======================================================================
   Change             Cells
   =================  =======================================================================
   Added, 246         AND2 45, AO21 34, NAND2 30, OA211 25, OR3 24, INV 16, NOR2 14, OA21 11,
                      OR2 9, OA22 7, XNOR2 6, AO221 6, AND4 4, AND3 4, OAI21 3, OR4 2, NOR3 2,
                      AND5 1, XOR2 1, AOI21 1, AOI221 1
   Removed, 161       NAND2 33, BUF 30, AO21 21, OA211 21, OR3 9, INV 9, XNOR2 7, AO221 6,
                      AND3 5, NOR2 5, OR4 3, XOR2 2, OAI21 2, AND4 2, AND2 1, AND5 1, AOI21 1,
                      OA21 1, OA22 1, OR2 1
   =================  =======================================================================

The ECO stage
-------------

flow/eco_read_clear.tcl starts from the 1.1 final database, removes its
fillers, routes every net globally for the estimates, applies the patch and
places the new cells at the mean of the cells they connect to, with every
start cell locked (largest move 1.7 um). ``dont_touch`` holds every start
cell and every unchanged net while the resizer runs. 561 nets changed their
pins; no clock net is among them, since neither the patch nor the repair
touches a clock pin.

.. code-block:: text

    eco: 246 cells added, 561 nets changed
    worst slack max -358.64                       (global route estimate, SS, every endpoint)
    worst slack min -18.48                        (FF; on unchanged paths that no repair may touch)
    changed endpoints: 171, worst setup -276.736511, worst hold 20.135448
    [INFO RSZ-0051] Resized 14 instances: 10 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0043] Swapped pins on 26 instances.
    worst slack max 8.43
    changed endpoints: 171, worst setup 78.696495, worst hold 20.135448
    eco route 1: 561 nets
    eco route 1: 4230 s
    eco timing 1: worst setup -10.4 ps, worst hold 2.0 ps

The hold repair, at the margin of 4.55 ps measured on 1.1 from global route
to extraction, found no changed endpoint under it (worst +20.1 ps) and
inserted no buffer. The 534 endpoints under the margin at the global
route's estimate lie on unchanged paths, which ``dont_touch`` holds; they
are at +2.0 ps or more once extracted, as in 1.1.

The route took 70.5 minutes for 561 nets. The router's pin access took 7.7
minutes, its first two passes 28.7 and 26.3 minutes, and the passes on the
remaining markers 7 minutes together (1,320, 77, 53, 2, 2 and 0
violations). In its incremental mode the first two passes visit every
worker of the die, whatever the number of nets to route, and they bound
the time; release 1.1's ECO route of four nets took 44 minutes for the same
reason.

After extraction, setup at SS missed at two inputs of the request
registers, on the new capture enable of ``toc_config``, a NAND2x2 that the
patch gives 54 loads with a slew of 278 ps:

.. code-block:: text

    u_cclk_rst_sync.rst_n_reg/QN  371.7
    _59848_/Y (INVx1)             845.9
    _60014_/Y (BUFx2)             890.5
    eco_g57/Y (NAND2x2)  fanout 54, slew 277.7 ps   1012.5
    eco_g98/Y (OR2x2)            1115.6
    _69700_/Y (OA21x2)           1157.3
    u_config.request_data[18]_reg/D   slack -10.4 ps

The setup repair sizes new cells only, because a buffer ahead of a start
cell that ``dont_touch`` holds stops the resizer (RSZ-3006), and among the
54 loads are start cells whose input the patch moved. It could not buffer
the net. The stage's report of changed endpoints counted only the registers
on a changed net, and missed these two, whose last gate is a start cell.

The global route's estimate put the worst setup slack of the die at +8.4
ps after the repair, against -10.4 ps once extracted, so the repair of the
changed logic at setup margin 0 had no room; the gap on the failing path
itself was not measured, because the stage's list of changed endpoints
left it out.

Fix, not yet run through the ECO stage: scripts/eco_patch.py now splits
every new net of more than 12 loads over buffers of up to ten loads each,
grouped by place (5 nets, 18 BUFx4f; the patch grows to 264 cells and is
again proved equal by ABC). The second round of the ECO stage is kept for
what an extracted route leaves. The ECO stage up to its placement
(``ECO_PLACE_ONLY=1``, development build, 4 threads) with that patch put
the two request registers at +71.4 and +72.0 ps of setup at the global
route's estimate after the repair, and the worst of the die at -0.4 ps on
unchanged paths (1.1's own global route estimate was +0.3 ps, and +20.3 ps
extracted); it was not routed.

.. figure:: route_1.2_eco.png

   The ECO layout after its first route, filled by the frozen final stage
   (build/eco_read_clear_r1), drawn by scripts/eco_picture.tcl without the
   supply straps and the M9 supply pins and reduced to 600 pixels with
   ImageMagick. The 246 cells that the patch added are ringed in magenta:
   port 0's configuration decode and ``toc_config`` in the northwest, and
   the ``drop_reserved`` decode of ports 1 to 3 along the north.

The buffered patch through the ECO stage
----------------------------------------

At the end of the session the ECO stage of commit 7281f84 (the buffered
patch) was run by hand on the development build (``openroad
flow/eco_read_clear.tcl``, 12 threads), whose 1.1 stages are a copy of the
same empty-folder build, and not through ``make signoff``:

.. code-block:: text

    eco: 264 cells added, 579 nets changed
    [INFO RSZ-0051] Resized 12 instances: 7 up, 0 up match, 0 down, 5 VT
    worst slack max -0.38                         (global route estimate, after repair)
    eco route 1: 579 nets
    eco route 1: 3440 s                           (passes 21.8 and 23.9 min; 1,395, 137, 75, 0 violations)
    eco timing 1: worst setup 7.3 ps, worst hold 2.0 ps
    eco: 579 nets rerouted
    eco: clock nets among them: 0

The extracted route left nothing under zero, so the stage needed no second
round. No start cell was sized or moved, and the hold repair inserted no
buffer. The frozen final stage then filled it, and ``signoff run
signoff/niwot_toc_read_clear.toml`` (12 threads, not recorded) was started
on it; by the time the session's records were written, slack had passed in
every mode and corner (63 of 63), and frozen, placement, structure, bench,
coverage, crossings and grid had passed, but electrical failed again: 24
pins over the slew limit at SS (worst 0.38 ns at ``_62186_/A1``), all on
``_30557_``, a start net driven by a NAND2x1 to which the patch adds four
loads. The remaining checks of that run had not ended, and no verdict is
recorded here. The next fix is to feed the new loads of a start net through
one added buffer, since ``dont_touch`` keeps the resizer off the start
driver.

Figures
-------

.. table:: Release 1.1 against the ECO layout after its first route (not signed off)

   ===========================================  =================================  =================================
   Figure                                       Release 1.1 (runs/14)              ECO layout, first route
   ===========================================  =================================  =================================
   Setup WNS at SS, TT, FF (func, capture)      +20.3, +272.4, +369.5 ps           -10.4, +233.2, +362.6 ps
   Setup WNS at SS, TT, FF (shift)              +289.9, +459.2, +554.4 ps          +289.9, +459.2, +554.4 ps
   Hold WNS at SS, TT, FF (every mode)          +25.5, +11.9, +2.0 ps              +25.5, +11.9, +2.0 ps
   Slew over the limit at SS                    0 pins                             24 pins, worst 0.371 ns
   Static IR drop, VDD and VSS                  2.73% (19.1 mV), 1.92% (13.5 mV)   2.73% (19.1 mV), 1.92% (13.5 mV)
   Power on the workload                        86.79 mW                           86.80 mW
   Cells placed                                 52,205                             52,290
   Standard-cell area                           9,502.3 um2                        9,511.1 um2
   Utilization                                  62.44%                             62.49%
   Wire length, vias                            336,391 um, 569,205                337,980 um, 572,230
   Router markers, judged DRC markers           0, 0                               0, 0
   Clock skew and port skew (sign-off)          58.4 ps, 20.9 ps                   58.3 ps, 20.9 ps
   ===========================================  =================================  =================================

.. table:: Goals of the ECO configuration on that layout

   ================  ============  =====================================================
   Figure            Goal          ECO layout, first route
   ================  ============  =====================================================
   cells_moved       0             0
   cells_added       at most 400   246 (no repair buffer; 264 with the buffers of design review row 37)
   cells_removed     at most 200   161
   nets_rerouted     at most 2000  748 (561 changed by the ECO, none a clock net; the
                                   rest rerouted by the router's marker passes, not
                                   listed, since the stage was stopped before its
                                   report of rerouted clock nets)
   cell_area_um2     at most 9600  9,511.1
   power_mw          at most 87.7  86.80 mW
   ================  ============  =====================================================

The bench on the patched RTL (sign-off's bench, coverage and mutants, on the
copy's twelve runs): every run passed in 4.8 s together; update rate 4.00,
firing rate 1.00, latency 11; coverage 100% of lines and branches; mutants
30 of 30 and 20 of 20. With other draws (``--seed``), which are not the
sign-off's, seed 2 caught 28 of 30 and 17 of 20, and one survivor lies in
the changed decode: ``sub_opcode == 4'd2`` stuck at 1 in port 0's
``to_block``, which sends every configuration record to ``toc_config`` as a
request that does nothing and delays a following register request by a
cycle, a delay that the interface allows, so no test at the pins catches
it. Seed 3 caught 25 of 30, as release 1.1's bench does on its RTL with the
same survivors outside the change. Eight wrong variants of the RTL (a clear
that loads 0, sub-opcode 4 still counted in ``reserved_dropped``, a clear
that clears nothing, a clear decoded on one address bit, the wrong count
reloaded, saturation over the clear, a response that includes its own
cycle, sub-opcode 4 not counted) each failed ``+test=errors``.


Failed attempts
---------------

One earlier start, from commit 6b70f17, stopped in the ECO stage before
its route: the placement of the new cells took only nets of up to 20 pins
into account, so a cell connected only through wider nets had no place
(``eco: eco_g204 connects to no placed cell``). Commit c141a6d counts the
wider nets in later passes. The same stage, run by hand on the development
build, then showed the setup repair stopping with RSZ-3006 (a buffer ahead
of a start cell that ``dont_touch`` holds is refused with an error) on
-358.6 ps of setup slack at the global route's estimate; commit c141a6d
repairs setup by sizing and pin swaps of new cells only.

Not run or not examined
-----------------------

- The ECO layout is not signed off: two setup misses and 24 slew misses
  at SS on one new net (row 37 of the design review). The fix in the patch
  is proved equal but has not been through the ECO stage, which needs about
  70 minutes for its route alone.
- The hand-off views, the own checks (clock report, Vt share, utilization,
  controller simulations, four-state reset, scan flush, scan hops, floorplan
  rules) and the fault cases of the ECO layout were not run, nor the
  ECO's second round of repair and route.
- ``runs/signoff.csv`` has no row for the ECO configuration, so its record
  check fails until a signed-off run is recorded.
- A ``make signoff`` of the ECO from an empty build folder was not run; the
  1.1 stages came from release 1.1's empty-folder build, checked by their
  content stamps.
- The router's incremental mode visits the whole die in its first two
  passes, so every ECO route costs about an hour here, however few nets
  it routes.

