Detailed route, ECO and the first full sign-off
===============================================

The third tree (runs/07_tree_third.rst) taken to GDS and through
``signoff run`` in full, every mode at every corner. Two layouts come
from it:

- **A**, the detailed route as the router left it: flow/final.tcl run on
  6_drt.odb (``FINAL_INPUT=6_drt``, in a build folder of its own, at 4
  threads), from commit 3a89492.
- **B**, the same route after the ECO stage (``make eco``, flow/eco.tcl)
  and ``make final``.

Global route
------------

flow/grt.tcl of commit d716331 (adjustments 0.55 on M2, 0.45 on M3 and 0.2
on M4 to M7). The database is the trial global route of
runs/08_route_third.rst, run at 4 threads by a copy of flow/grt.tcl that
differs from the committed one only by a comment; its stamp was then set
so that make takes it as its own. Overflow 0; flow estimate after repair
+0.23 ps of setup and +4.71 ps of hold.

Detailed route
--------------

flow/drt.tcl of commit b90a196 (``-droute_end_iter 10``), by make at 12
threads. It ran 2 hours 40 minutes in all, against 4 hours 30 minutes for
the first eleven passes on the flat 0.25 global route:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 21,737
     - 29
   * - 1
     - 2,149
     - 35
   * - 2
     - 1,361
     - 25
   * - 3
     - 248
     - 13
   * - 4 to 7
     - 167, 127, 103, 97
     - 6, 6, 5, 6
   * - 8 to 10
     - 88, 81, 81
     - 13, 10, 11

Passes 8 to 10 worked on a few tiles each, on little more than one core.
All 81 violations left are Rect Only on M5, on 12 clock nets
(6_drt_drc.rpt): where a clock wire of twice the layer's width, from the
tree's non-default rule, meets a via. Wire length 345,204 um, 587,498
vias; M6 and M7 carry 1,903 and 4,770 um.

Sign-off of layout A
--------------------

``signoff run signoff/niwot_toc.toml -D flow=build/flow5 -j 6 --record``
(signoff 1.6d), 39 minutes::

    SIGNOFF FAIL niwot_toc (not signed off): 23 passed; failed: routing,
    ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

    FAIL  electrical   slew: 8 pins over in every mode and corner; worst
          u_cclk_rst_sync.rst_n_reg/SETN 2.15 ns (at most 0.32)
          port_buffers: scan_clk meets logic with no buffer or pad between
    FAIL  slack        hold at FF -5.5 ps in func, shift and capture,
          u_bank2.b1_operand[48]_reg/QN to
          u_crossbar.g_bank[2].x2_operand[108]_reg/SI; 8 of 30,316
          endpoints miss, by 17.1 ps in all
    FAIL  routing      rules/Rect_Only/M5: 81
    FAIL  ir           drop/VDD 4.78% (at most 3), 33.5 mV at
          u_bank2.u_count_ram.u_macro; drop/VSS 3.53%, 24.7 mV at
          u_bank1.u_count_ram.u_macro
    FAIL  drc          M5.AUX.3 20, M5.W.3 31, M6.W.3 18, M7.W.3 4, on 45
          of the die's 225 windows

Every other check passed: lock, placement, design, size, structure,
grid, equiv, crossings, lvs, bench, parasitics, corners, macros,
coverage, power, rtl, gatesim, mutants, exceptions, constrained, clocks,
sdc and goals. rebuilt, frozen, antenna, levels and faults had nothing to
judge; record wrote its first figures to runs/signoff.csv.

Slack of layout A in ns, from report.json (SS, TT and FF, one set of RC
rules for all three):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0036
     - +0.2644
     - +0.3717
     - +0.0154
     - +0.0044
     - -0.0055
   * - shift
     - +0.3563
     - +0.5061
     - +0.5918
     - +0.0154
     - +0.0044
     - -0.0055
   * - capture
     - +0.0036
     - +0.2644
     - +0.3717
     - +0.0154
     - +0.0044
     - -0.0055

Sign-off's clock figures for layout A: mean arrival 269.3 ps cclk and
278.7 ps pclk in func at SS (before derate), largest latency 314.1 ps
(pclk in shift at SS), skew 76.4 ps, port skew 36.5 ps, clock slew 26.2 ps.
Power 86.9 mW on the workload, of which 62.8 mW is the register files'
(from their Liberty view only) and 8.8 mW the clock.

Causes read from the reports:

- The slew misses are the two tie cells that synthesis left for the whole
  die: their nets reach the reset synchronizers' D and SETN pins and the
  controller gates' SE pins.
- The DRC misses are the same clock wires: the deck forbids a width that is
  an even multiple of the minimum (W.3) and a bend on M5 (AUX.3), and the
  tree's rule drew M5 to M7 at twice the minimum.
- The worst drop is at the register files in the south band, which draw
  72% of the power through the M4 pins and M5 straps of the macro grid.

The project's own checks on layout A
------------------------------------

``make -o final FLOW_OUT=build/flow5 THREADS=4 own-checks`` (the recipe of
``make own-checks`` on layout A's folder, without rebuilding it). All
passed. From scripts/clock_report.tcl, at SS after the late derate and
from the corner pin, controllers included::

    cclk     ss  registers 10020  macros 8  insertion 321.8  skew 49.8  macros at 264.9 to 272.0
    cclk     ff  registers 10020  macros 8  insertion 218.1  skew 36.2
    pclk     ss  registers  4857            insertion 333.0  skew 77.2
    pclk     ff  registers  4857            insertion 217.6  skew 45.3
    scan_clk ss  registers 14863  macros 8  insertion 302.5  skew 68.8
    CLOCK REPORT PASS

- SLVT 12.28% of 55,179 cells (LVT 29.96%, RVT 57.75%): VT SHARE PASS.
- Utilization 53.45% at the floorplan and 63.67% in 7_final: PASS.
- scripts/occ_sim: OCC PASS for both controllers.
- scripts/four_state: 220 samples, 0 unknown: FOUR STATE PASS.
- scripts/scan_flush on the final netlist: all eight chains (2,002, 2,002,
  2,002, 2,002, 2,003, 1,616, 1,616 and 1,616 flops) flushed with 0 bits
  wrong: SCAN FLUSH PASS.
- scripts/check_floorplan.tcl on 7_final: pass.

``make -o final FLOW_OUT=build/flow5 check-faults`` on layout A: every own
check rejected its bad input for the right reason::

    fault occ_sim: caught, domain 0: FAIL: capture for domain 0 at phase 13.0 ps gave 3 pulses, expected 2
    fault four_state: caught, FAIL: unknown control output at 144.6 ns: rx_ready 1111 rx_credit xxxx ...
    fault scan_flush: caught, chain 2: 2002 flops, 65 of 65 bits wrong
    fault vt_share.tcl: caught, VT SHARE FAIL: SLVT is 35.00% of 55179 cells in 7_final, over 28%
    fault utilization.tcl: caught, UTILIZATION FAIL: aspect ratio 1.300 over 1.2
    fault clock_report.tcl: caught, tree cells not SLVT: clkbuf_leaf_234_cclk_tree_regs (BUFx12f_ASAP7_75t_L)

The floorplan check's two fault cases (a turned register file, a moved
port pin) are in ``make ci-floorplan`` and were not run on this layout.

The routed layout, drawn by flow/final.tcl without the supply wiring and
reduced to 600 pixels with ImageMagick, is runs/route.png.

ECO stage
---------

flow/eco.tcl, by ``make eco`` at 8 threads on 6_drt.odb. It narrows the
clock rule's width on M5 to M7 to the layer's own (both in the session that
extracts the routed database and in the repair session), gives each load of
the two tie cells a tie cell of its own (518 TIEHI and 70 TIELO), buffers
scan_clk beside its port (scan_clk_port_buf), repairs setup and hold (hold
margin 5 ps; 530 endpoints under the margin at the start), removes the
wires of every net whose pins changed (1,594 nets, with the 12 Rect Only
clock nets) and routes them again for at most 5 passes.

Before the repair, on the routed database's own extraction with the
narrowed clock wires, the flow estimate was +3.63 ps of setup and -5.55 ps
of hold, against sign-off's +3.58 and -5.54 ps on layout A.

The first ECO run, at 8 threads, stopped 20 minutes into its route's
first pass with ``[ERROR DRT-1231] Pin u_bank0.h1_count\[4\]_reg/SE does
not have access point``, on the scan-enable net, which the ECO did not
touch. The script then read only the router's other wording of DRT-1231,
so it stopped instead of removing that net's wires and routing again
(fixed in ece3058). The second run, at 12 threads, stopped on the same pin
12 minutes into its first pass, removed the wires of that pin's net
(net984) and routed again; the retry passed that point. Its first pass
took 24 minutes and left 1,278 violations (Short 564, eolKeepOut 391,
Metal Spacing 121, CutSpcTbl 71, EOL 59, Recheck 66, Rect Only 6 on M5).
Its later passes were still running when this record was written, so
layout B has no final, GDS or sign-off figures here yet.

