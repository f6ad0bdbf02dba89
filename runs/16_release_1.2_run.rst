Release 1.2 run: register read and clear on the 1.1 layout
============================================================

Two ``make signoff`` runs of the ECO in a fresh checkout (signoff 1.6d, 12
threads), whose build folder is the one that the release 1.1 run built
from empty (runs/14_release_1.1_run.rst, commit ce8a57d). Every stage of
the 1.1 layout reported its inputs unchanged by content stamp, since
rtl/, flow/ up to the final stage and constraints/ are those of 1.1 byte
for byte; the ECO stages ran again wherever their inputs had changed. A
``make signoff`` from an empty build folder, about 4 hours 10 minutes for
the 1.1 layout alone, was not run.

**Release 1.2, commit 970ef8f: SIGNOFF PASS** of the ECO configuration
(``signoff/niwot_toc_read_clear.toml``): 28 checks passed and 6 were not
applicable (lock, antenna, rebuilt, levels, faults, record), its goals
among the passed ones; ``--record`` wrote its row into runs/signoff.csv.
The ECO layout's hand-off views (VIEWS PASS), the project's own checks
(clock report: skew at SS 50.2 ps cclk and 58.0 ps pclk, insertion 321.8
and 332.3 ps; SLVT 12.95% of 52,310 cells; utilization 62.50%; controller
simulations on the patched RTL and on the laid-out controllers, shortest
pulse 465.4 ps cclk and 634.6 ps pclk; four-state reset on the patched
RTL; scan flush of the eight chains; scan hops and hold buffers as on 1.1;
floorplan rules) and every fault case passed in the same run, among them
the patch's proof, which rejects the patch without its last rewired pin. In the same run, **release 1.1 SIGNOFF PASS** again (27
passed), with its views (VIEWS PASS), own checks and every fault case, and
the figures of runs/14.

An earlier ``make signoff`` of commit c82edc3 in the same checkout gave
release 1.1 SIGNOFF PASS with its views, own checks and fault cases, and
the ECO configuration **SIGNOFF FAIL**: 27 passed, electrical failed (21
pins over the slew limit at SS, below). Its rows in runs/signoff.csv were
discarded, and its ECO views, own checks and fault cases were not run.
Between the two, a run of commit 4c39fa6 was stopped in its ECO route
(below).

What changed since the last record
----------------------------------

Release 1.2 ECO run (runs/15_release_1.2_eco_run.rst) left two faults on
the ECO layout: a new net of 54 loads (setup and slew at SS), fixed then in
the patch by buffers of up to ten loads, and the start net ``_30557_``,
which the buffered patch still took over the slew limit. This record
covers the fixes of the second fault.

``_30557_`` is a start net of nine loads across port 0's FIFO read mux
(from x = 42 to 92 um), driven by a NAND2x1 (``_59923_``) that ``dont_touch``
holds at its size. The patch adds four loads to it (``eco_g62``,
``eco_g73``, ``eco_g118``, ``eco_g194``), and the extracted slew at SS on
its farthest pins rose from 294.6 ps on 1.1 to 380.0 ps. 24 pins exceed the
0.32 ns limit: the net's own ten and, through the slow input ramp of its
loads, eleven pins on the net ``_30590_`` and below.

First fix, commit c82edc3: after placing the new cells, the ECO stage reads
the slew of every start net whose pins changed at the placement estimate,
and a start net that gains three or more loads and exceeds four fifths of
the limit (256 ps) gets one buffer for its new loads (``insert_buffer``).
One net qualified (``_30557_``, 351.8 ps estimated). A rule of two or more
loads, tried first at the placement stage only (commit 25e82b4), also
took ``_30602_``, a second NAND2x1 net across the same mux (two new loads,
320.6 ps estimated), whose buffer put the slowest new path 1.4 ps under
zero at the global route estimate. The rule was narrowed to three loads on
the reading that ``_30602_`` had stayed under the limit once extracted.
That reading was wrong: the pins over the limit on the buffered patch's
layout below ``_30557_``'s own are ``_30602_``'s.

The ECO stage of c82edc3 routed 580 nets in 64 minutes with 0 violations
and extracted setup +11.6 ps and hold +2.0 ps, but its own report of the
extracted route (new in c82edc3) still found 21 slew violations at SS, and
sign-off's electrical check failed with them. Timed against 1.1 in two
sessions on the extracted parasitics of each layout:

.. code-block:: text

    _30557_                    1.1 (ce8a57d)        ECO of c82edc3
    pin capacitance            3.577-5.028 fF       4.516-6.229 fF (a BUFx6f_SL, sized up by the repair)
    wire capacitance           12.864 fF            14.534 fF (net rerouted, branch to the buffer)
    slew at _62186_/A1, SS     294.6 ps             347.7 ps
    setup slack at _59923_/Y   +151.3 ps            +21.2 ps (the new path through the buffer)

    _30602_ on the ECO of c82edc3: 11 loads (two new), 18.4-20.1 fF, slew 332.6 ps at _62044_/A1

The 21 pins are the ten of ``_30557_`` (nine loads and the buffer) and the
eleven of ``_30602_``. The buffer's pin, sized up by the setup repair, and
the net's new route added 2.6 fF, and a NAND2x1 at SS on a long net is
steep in load.

Second fix, commits 4c39fa6 and 970ef8f: the stage moves the new loads of
such a net to a copy of the start driver, placed beside it on the same two
input nets. The start net then keeps its 1.1 pins, and with them its 1.1
wires, since the stage reroutes only nets whose pins changed; each input
net of the driver gains one pin (on ``_30602_``'s driver those inputs have
slews of 23 and 20 ps). The copy is a new cell, so the setup repair may
size it. Commit 4c39fa6 kept the rule of three loads and was stopped in
its route once the reading above was found wrong; 970ef8f takes nets that
gain two or more loads, which are ``_30557_`` and ``_30602_`` here. The
copies are made by hand in the database while the estimator is active,
which leaves the estimator with pending changes that the resizer refuses
(EST-0104, seen at the placement stage); the stage estimates again after
placing the copies.

The run of record: commit 970ef8f
---------------------------------

``make signoff`` of commit 970ef8f. The netlist patch was that of the
buffered patch, made again from the same inputs (round 9 proved equal; 264
cells added, 165 pins moved, 161 removed). The ECO stage:

.. code-block:: text

    eco: 2 start nets give their new loads to a copy of their driver
    eco: 264 cells added, 584 nets changed        (the 264 of the patch; the two copies come after)
    worst slack max -103.09                       (global route estimate, SS, before repair)
    changed endpoints: 171, worst setup -103.091537, worst hold 8.788276
    [INFO RSZ-0051] Resized 12 instances: 7 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.
    worst slack max 30.65                         (after the repair of the changed logic)
    eco route 1: 584 nets
    eco route 1: 4654 s
    eco timing 1: worst setup 9.6 ps, worst hold 2.0 ps
    changed endpoints: 171, worst setup 9.649614, worst hold 8.190684
    eco electrical 1: 0 slew, 0 capacitance violations
    eco: 584 nets rerouted
    eco: clock nets among them: 0

.. code-block:: text

    build/eco_read_clear/reports/8_eco_slew_copies.txt
    _30557_ driver _59923_ NAND2x1_ASAP7_75t_R slew 351.8 ps, 4 new loads: moved to eco_copy_g1
    _30572_ driver _59938_ NAND2x1_ASAP7_75t_R slew 270.6 ps, 1 new loads: left as it is
    _30602_ driver _59968_ NAND2x1_ASAP7_75t_R slew 320.6 ps, 2 new loads: moved to eco_copy_g2
    (seven more NAND2x1 nets with one new load, 264.4 to 304.6 ps: left as they are)

The repair sized or swapped new cells only; no start cell was sized or
moved, and the hold repair, at its margin of 4.55 ps, found no changed
endpoint under it (worst +8.8 ps) and inserted no buffer. The changed
endpoints now include the registers whose names hold brackets (the report
of runs/15 missed them). The route took 77.6 minutes, of which pin access
8.4, the first two passes 32.8 and 27.4 (1,313 and 108 violations) and the
rest 9 (71, 7, 5, 0); the 1.1 sign-off run shared the machine for its
first half. The extracted route left nothing under zero, so the stage ran
no second round. Its slowest endpoints at SS on its own extraction are
port 0's FIFO read index and Gray count, both changed: +9.6 and +13.2 ps in
the cclk group, +88.1 and +91.7 ps in the group of the pclk-to-cclk path
delays; the next, 1.1's own crossbar paths, are at +20.2 ps.

.. table:: Sign-off figures, release 1.1 against release 1.2 (970ef8f)

   ===========================================  =================================  =================================
   Figure                                       Release 1.1 (runs/14)              Release 1.2, ECO layout
   ===========================================  =================================  =================================
   Setup WNS at SS, TT, FF (func, capture)      +20.3, +272.4, +369.5 ps           +9.7, +251.6, +369.4 ps
   Setup WNS at SS, TT, FF (shift)              +289.9, +459.2, +554.4 ps          +289.9, +459.2, +554.4 ps
   Hold WNS at SS, TT, FF (every mode)          +25.5, +11.9, +2.0 ps              +25.5, +11.9, +2.0 ps
   Slew and capacitance over the limit          0 pins, worst slew 0.3171 ns (SS)  0 pins, worst slew 0.3171 ns (SS)
   Static IR drop, VDD and VSS                  2.73% (19.1 mV), 1.92% (13.5 mV)   2.73% (19.1 mV), 1.92% (13.5 mV)
   Power on the workload                        86.79 mW                           86.80 mW
   Cells placed                                 52,205                             52,310
   Standard-cell area                           9,502.3 um2                        9,513.1 um2
   Utilization                                  62.44%                             62.50%
   Wire length, vias                            336,391 um, 569,205                338,558 um, 572,745
   Router markers, judged DRC markers           0, 0                               0, 0
   Clock skew and port skew (sign-off)          58.4 ps, 20.9 ps                   58.3 ps, 20.9 ps
   Bench: update, firing, latency               4.00, 1.00, 11                     4.00, 1.00, 11
   Coverage, mutants                            100%, 100%; 30/30, 20/20           100%, 100%; 30/30, 20/20
   ===========================================  =================================  =================================

The worst setup path at SS is a new one, ``u_ingress0.u_fifo.r_select[0]``
to ``r_index[2]`` through port 0's changed FIFO pop (+9.65 ps, as the ECO
stage's own extraction read it). Shift and hold are those of 1.1 to the
picosecond: the patch touches no scan or hold-critical path. The bench,
coverage and mutants are those of the patched RTL and the copy's cases.

.. table:: Goals of the ECO configuration

   ================  ============  =====================================================
   Figure            Goal          Release 1.2 (970ef8f)
   ================  ============  =====================================================
   cells_moved       0             0 (and 0 resized)
   cells_added       at most 400   266 (264 of the patch, 2 driver copies)
   cells_removed     at most 200   161, each listed under [frozen] except
   nets_rerouted     at most 2000  785 (584 whose pins changed, none a clock net; the
                                   rest rerouted by the router's marker passes)
   cell_area_um2     at most 9600  9,513.1
   power_mw          at most 87.7  86.80 (register files 62.79, clock 8.79,
                                   sequential 12.90, combinational 2.32)
   ================  ============  =====================================================

``[frozen]`` passed every item (ports, pins, pin order, outline, clock
tree, placement, and no except name unused).

.. figure:: route_1.2.png

   The ECO layout of release 1.2 (build/eco_read_clear/7_final.odb of this
   run), drawn by scripts/eco_picture.tcl without the supply straps and the
   M9 supply pins and reduced to 600 pixels with ImageMagick. The 266 cells
   that the ECO added are ringed in magenta: port 0's configuration decode,
   FIFO pop and ``toc_config`` in the northwest, and the ``drop_reserved``
   decode of ports 1 to 3 along the north.

The run of commit c82edc3, for comparison: the same patch with one buffer
for the new loads of ``_30557_``; 580 nets routed in 64 minutes, extracted
setup +11.6 ps and hold +2.0 ps. Its sign-off passed slack (63 of 63, +11.6
ps at SS), frozen (265 added, 161 removed, 780 rerouted), goals, power
(86.80 mW), ir and every other check but electrical, which failed at 21
pins at SS (worst 0.3477 ns at ``_62186_/A1``).


Not run or not examined
-----------------------

- A ``make signoff`` of the ECO from an empty build folder was not run; the
  1.1 stages came from release 1.1's empty-folder build, checked by their
  content stamps.
- The rule of the copy (three or more new loads, four fifths of the limit
  at the placement estimate) rests on one net of this patch. Start nets
  with one or two new loads over the estimate's threshold are listed in
  build/eco_read_clear/reports/8_eco_slew_copies.txt and left as they are;
  sign-off's electrical check judges them.
- OpenROAD still writes congestion reports under garbage names into the
  working folder during the ECO stage's incremental global routes, although
  every ``global_route`` call names a report file; they are deleted by hand
  and are not part of the results.
