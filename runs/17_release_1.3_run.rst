Release 1.3 run: credit check, core reset at the ports, mode constraints
=========================================================================

A new layout of the release 1.2 RTL with the credit check and the core
reset of each ingress mended, by the flow of release 1.1 (12 threads). The
outline, floorplan, tree, hold margins and limits are those of 1.1. Two
runs were made:

- **Development run.** ``make final`` in the working checkout from an empty
  build folder (inputs of commit 88bcfd9, which every later commit keeps
  byte for byte for the stages), then ``make signoff THREADS=3`` of commit
  b86f456 on it. SIGNOFF FAIL on crossings alone (27 passed), described
  below; commit 854640e mends the configuration.
- **Run of record.** ``make signoff`` in a fresh checkout with an empty build
  folder, started at commit b86f456. Before its sign-off step the checkout
  was brought to commit 854640e, which changes only
  signoff/niwot_toc.toml, so the stages ran on the inputs of both commits.

**Run of record: SIGNOFF PASS**, 27 checks passed and 7 not applicable
(frozen, antenna, rebuilt, levels, faults, record, and lock, since the fresh
checkout has no locked copy beside it). ``--record`` wrote its row into
runs/signoff.csv. The hand-off views (VIEWS PASS), the own checks and every
fault case passed in the same run; their figures equal the development
run's below. The run repeated the development run's layout exactly:
final.v, final.def and the layout picture are byte-identical, and so are
the sign-off figures.

.. table:: Sign-off figures

   ===========================================  =====================================
   Figure                                       Release 1.3
   ===========================================  =====================================
   Setup WNS at SS, TT, FF (func, capture)      +28.8, +272.4, +363.9 ps
   Setup WNS at SS, TT, FF (shift)              +346.0, +498.8, +586.5 ps
   Hold WNS at SS, TT, FF (every mode)          +27.0, +12.1, +2.2 ps
   Worst slew, pins over slew or capacitance    0.3152 ns at SS, 0
   Static IR drop, VDD and VSS                  2.62% (18.4 mV), 1.97% (13.8 mV)
   Power on the workload                        86.78 mW (register files 62.78, clock 8.76)
   Cells, standard-cell area, utilization       52,421, 9,531.4 um2, 62.59%
   Port skew at SS, clock pin slew at TT        20.4 ps pclk, 24.9 ps
   ===========================================  =====================================

The worst setup path at SS runs from the core reset synchronizer
(``u_cclk_rst_sync.rst_n_reg``) to a staging count of port 0. The new
synchronizer's recovery check from ``u_cclk_rst_sync`` has 357 ps at SS.

.. code-block:: text

    SDC READBACK PASS func: 14887 registers clocked, 15476 inputs timed, 567 held constant
    SDC READBACK PASS shift: 14887 registers clocked, 29718 inputs timed, 0 held constant
    SDC READBACK PASS capture: 14887 registers clocked, 15476 inputs timed, 567 held constant
    fault func_test_mode: caught, VIEW FAIL niwot_toc_func.sdc read-back failed: 14873 registers without a clock, first core_ready_reg
    fault shift_scan_en: caught, VIEW FAIL niwot_toc_shift.sdc read-back failed: 5760 registers without a clock, first u_fire_queue0.u_fifo.g_entry[0].word[0]_reg

Stage figures
-------------

Setup at SS and hold at FF are the flow's own, on the stage's parasitics,
from the development run; the run of record repeats the stages at the same
thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - place
     - +8.5 cclk, +263.1 pclk (ideal clocks)
     - -4.4 (ideal clocks)
     - release 1.1: +3.0 and +256.5, -6.1
   * - tree
     - +8.06
     - +5.03
     - 148 hold buffers (144 functional, 4 across branches); 52,386 cells
   * - global route
     - +2.38
     - +2.67
     - overflow 0; 149 hold buffers
   * - detailed route
     - +28.76 (extracted, in the ECO stage)
     - +1.74 (extracted, in the ECO stage)
     - 0 violations after pass 4; 39 minutes in all (passes 0 to 3 took 9,
       15, 10 and 4 minutes)
   * - ECO
     - +28.79
     - +2.21
     - 1 hold buffer, 2 nets rerouted; DRT-1231 on one untouched net, whose
       wires the stage removed before routing again; 20 minutes of routing
   * - sign-off
     - +28.8
     - +2.2
     - every mode, 5% derates

Synthesis to the final database took 1 hour 33 minutes in the development
run, with bench simulations sharing the machine.

The hold gaps that the flow prints (specification, section Hold margins):

.. code-block:: text

    hold gap placement to global route: 19139 endpoints under 30 ps before, estimate above this one
      by 10.19 ps at most, 2.83 ps at the 99th percentile, -0.52 ps on mean; 0 now under zero
    hold gap global route to extraction: 18642 endpoints under 30 ps before, estimate above this one
      by 9.91 ps at most, 4.65 ps at the 99th percentile, 0.72 ps on mean; 0 now under zero
    hold gap placement to extraction: 19139 endpoints under 30 ps before, estimate above this one
      by 12.12 ps at most, 4.75 ps at the 99th percentile, 0.23 ps on mean; 0 now under zero

Crossings in the development run
--------------------------------

The development run's sign-off failed on two items of ``crossings``:

.. code-block:: text

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_fire_queue0.u_fifo.r_lap_reg (pclk)
      to u_fire_queue0.u_fifo.u_r_gray_sync.first_stage[4]_reg (cclk)
    fail synchroniser/scan_en: scan_en: matches no crossing that an earlier entry has not taken

Synthesis merges the top bit of each FIFO's binary read count with the equal
Gray bit, and in this netlist it kept the name ``r_lap`` for the firing
queue of port 0. The synchroniser entry now lists
``u_fire_queue*.u_fifo.r_lap_reg`` beside ``w_lap_reg``. The entry for
``scan_en``, added with the shift constraints, matched nothing, since
sign-off takes ``scan_en`` as 0 for crossings and the constraints time it
against ``scan_clk``; it was removed. ``signoff run --only crossings`` on
the same layout then passed 15 of 15.

Shift with ``scan_en`` free
---------------------------

With ``scan_en`` free in shift, the path from the pin to each controller's
``u_scan_en_sync`` on its PLL clock is timed. Its first bound of 941 ps
counted from ``scan_clk`` and so included the 2,500 ps input delay, which
missed by 1.8 ns on the global route database. The bound is now 3,441 ps
from ``scan_clk`` (941 ps after the input delay); on the same database the
path met it by 585 ps. In OpenSTA, ``report_checks -from [get_ports
scan_en]`` in shift did not end within 15 minutes, since ``scan_en`` is a
test enable of the storage gates; ``report_checks -to`` the synchronizer
served.

Not checked
-----------

- The flow's own timing after extraction (ECO and final stages) warns
  STA-1652 about 1,000 times: nodes of the SPEF such as
  ``cclk_controller_delay1765:17`` are not found, because a tree buffer and
  its output net share a name. Those coupling entries are dropped from the
  flow's figures. Sign-off extracts the layout itself and is not affected.
  Whether release 1.1's stages gave the same warnings was not looked up.
- The directed sender of the credit test drives its record in mid-cycle,
  once the cycle's credit pulse is on the pins. That holds in RTL and
  zero-delay gate simulation, and is not a timing-real sender.
- The greatest times to service (Niwot-TOC interface, section Resets) are
  derived from the steps of the reset sequence; no simulation ran with
  every synchronizer one edge late. The bench saw ``pN_rx_ready`` return
  102 to 103 pclk edges after ``cclk_rst_n``.
