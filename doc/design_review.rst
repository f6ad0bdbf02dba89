=======================
Niwot-TOC design review
=======================

The architecture was checked against the requirements by working concrete
cases through it. Each row gives a fault with the case that shows it, its
severity, the fix now in the design and the test or run that covers it. Rows
1 to 16 come from the review of the plan, and rows 17 to 21 from the review
of later changes to the architecture. Rows 22 to 27 were found during
implementation, by unit tests, by the testbench and by the Murphi models.
Row 28 was found in the hold repair of release 1.0's layout. Row 29 is the
fault that release 1.2's register read and clear fixes, rows 30 to 36 came
from the review of the plan of that change, a netlist ECO on the layout of
release 1.1, and rows 37 and 38 from its ECO runs. Where a row cites the ECO
layout, it is the signed-off layout of release 1.2 (run record Release 1.2
run) unless it names another.
The runs named ``+test=`` are testbench runs (``make test``), the ``.m``
files are the Murphi models (``make model``), and scripts/ holds the
project's own checks. A row whose cover has not passed says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Updates to rows 0, 1, 2, 3 and 0 of one bank in consecutive cycles.
       The second update of row 0 reads at the edge where the first one
       writes and gets the old count, so a threshold of 2 is never reached.
     - serious
     - Write-history registers behind B3, and the read row compared against
       the updates in flight, for the count word and the arm word (see
       row 20).
     - ``+test=forward``, ``models/bank_pipeline.m``
   * - 2
     - Port 0 arms event 7 and it fires. Port 2 arms it again, the stored
       mask becomes 0101 and port 0 gets a second firing from one arm. Fire
       at once and disarm leave the mask in the same way.
     - serious
     - A crossing, a fire at once and a disarm clear the mask with the armed
       bit. An arm writes its own mask when the event is not armed.
     - ``+test=arm``
   * - 3
     - Two increments of 1, one cycle apart, across a threshold of 10. The
       second takes its arm word from the B2 loop with the armed bit still
       set and writes it back, so after a counter clear the event fires
       again from one arm.
     - serious
     - The crossing flag of a same-row predecessor in B3 clears armed and
       mask in the word that the successor takes. Distances 2 to 4 take the
       arm word as written.
     - ``+test=forward`` (two increments one cycle apart across a threshold
       of 10, a clear, and counting again), ``models/bank_pipeline.m``
   * - 4
     - Two success increments of 2^47 in one cycle to an event armed at 1
       sum to 0 on 48 bits and do not fire, while one cycle apart they fire.
       Two failure increments of 0x8000 give 0, and one operand of 0x10000
       adds nothing.
     - serious
     - Success merged on 50 bits and compared on 51. Failure operands
       clamped to 0xFFFF and summed on 18 bits, with saturation.
     - ``+test=merge``
   * - 5
     - A sender holding 16 credits gets 16 more after ``cclk_rst_n`` and
       overruns the FIFO with records 17 to 32. After ``pclk_rst_n`` alone
       no credit comes back at all.
     - serious
     - The pclk side counts the held credits, cleared only by
       ``pclk_rst_n``, and returns 16 minus that count once the core is
       ready. A record without credit is dropped and counted.
     - ``+test=reset_core``, ``+test=reset_port``, ``+test=reset_both``,
       ``+test=errors``
   * - 6
     - In func with scan_clk held low a handover flop that starts at 1 never
       clears, and cclk does not reach the tree. With scan_clk stopped low
       after shift the capture pair is lost, and with scan_clk running slow
       pulses come first.
     - serious
     - One gate (enable ``!test_mode`` or the window) and one mux (scan_clk
       when ``test_mode && scan_en``). ``scan_en`` changes only while
       scan_clk is low. The window opens for two PLL cycles after a
       synchronized request with a synchronized low ``scan_en``.
     - scripts/occ_sim (both controllers, scan_clk stopped low outside
       shift), scripts/four_state (after reset with scan_clk held low)
   * - 7
     - Measured from the ports, the update rate is at most 2.94 against a
       target of 4. With one-port masks a port gets at most 0.34 firings
       per pclk cycle against 1.
     - serious
     - ``update_rate`` measured with a standing backlog and ``fire_rate``
       with four-port masks. The port ceiling of 2.94 is stated.
     - ``+test=capacity``, ``+test=fire_rate``
   * - 8
     - With one head per port, uniformly random IDs saturate at about 0.655
       records per port and cclk cycle (2.62 in all), below the 2.94 that
       the ports supply, so credits throttle all ports.
     - serious
     - A two-entry staging buffer per port and bank. Order is kept per
       counter, not between counters.
     - ``+test=random``
   * - 9
     - The insertion budget of 20 + 70 + 110 + 150 ps is 350 ps before the
       5% late derate and 367.5 ps after it. The three controller gates
       alone take 83 ps in LVT and 107 ps in RVT.
     - serious
     - 333 ps before derate, two cells in the controller, SLVT clock cells,
       the pclk tree rooted in the north band, a pin flop on each port.
     - Tree trial at the first placement, insertion measured at SS by
       scripts/clock_report.tcl: 385.1 and 382.8 ps on the trial tree,
       338.5 and 334.3 ps on the third (runs/03, runs/07), and 321.8 ps
       cclk and 333.0 ps pclk on its routed layout (runs/09, layout A), and
       323.1 and 332.3 ps on the final layout of runs/12, after the late
       derate
   * - 10
     - At 53% utilization the core is about 130 to 140 um wide, and four
       slots of 35 um need 140 um plus halos. A 150 um die starts near 40%.
     - serious
     - Slot pitch of a quarter of the core width, with the bank logic
       extending north of the RAM row.
     - scripts/check_floorplan.tcl (slot edges, orientation, keep-outs,
       utilization at the floorplan) and scripts/utilization.tcl, 53.45% at
       the floorplan of runs/09 layout A and of runs/12
   * - 11
     - A collector of 8 groups leaves one spare slot against seven groups in
       flight, so two multi-crossing cycles in a row stall issue.
     - lesser
     - Collector of 16 groups (see row 26).
     - ``+test=fire_rate``, ``models/fire_order.m``
   * - 12
     - A reset of one FIFO side moves its Gray pointer by several codes at
       once. The other side can read a mixed code and replay entries.
     - lesser
     - Both sides flush, and each holds its flush until the pointer of the
       other side has passed its synchronizer (see row 18).
     - ``+test=reset_core``, ``+test=reset_port``, in each cycle of a
       transfer
   * - 13
     - In shift both trees carry scan_clk, and the crossing paths are hold
       paths between the cclk and pclk trees.
     - lesser
     - Hold repair of these paths in shift, and no false path there.
     - Sign-off hold in mode shift at SS, TT and FF, passed on the final
       layout of runs/12_closure_run.rst (worst at FF, an SI hop inside
       bank 1). Layout A of runs/09 had failed it at FF by 5.5 ps
   * - 14
     - The unit table sums to 13,000 flops, not the 11,000 stated.
     - lesser
     - Table redone with the staging buffers and the later changes.
     - runs/01_trial_synthesis.rst: 14,877 flops at depth 16, and the unit
       table of the specification taken from that netlist
   * - 15
     - At FF the 640 RAM inputs have a 50 ps hold against 36 to 45 ps
       clock-to-output of the flops that drive them.
     - lesser
     - ``wmask_in`` tied high, room for hold buffers in the bank channels,
       RAM clock pins allowed to arrive early.
     - Sign-off hold at FF, passed on every endpoint of the final layout of
       runs/12_closure_run.rst, the register-file inputs included.
       scripts/check_floorplan.tcl holds the register files to their slots
       and keep-outs, which fixes the channels, but no check measures the
       room left in them
   * - 16
     - The kit model of the register file has other ports than its LEF and
       ORs writes. The zero clear after reset does nothing in simulation.
     - lesser
     - A two-clock model of the project with the LEF pin names.
     - ``+test=reset_core``, all testbench runs
   * - 17
     - With ``pN_fire_ready`` registered at its pin, the egress register
       sees the receiver one cycle late. A firing is then sent twice when
       ready falls, or the rate halves.
     - serious
     - ``pN_fire_ready`` is exempt from the pin-flop rule and drives the
       egress load enable and the read pointer through a few gates.
     - ``+test=fire_rate`` (random ``pN_fire_ready`` loses no firing),
       ``+test=errors``, and sign-off slack in func and capture with the
       port budgets of signoff/niwot_toc.limits.toml, passed on the final
       layout of runs/12_closure_run.rst
   * - 18
     - A domain reset clears the pointer of its own side at once while the
       other side still uses the old value. The write side then sees free
       entries that are not free, or the read side replays entries.
     - serious
     - Pointers are frozen on reset and cleared only inside the flush
       handshake.
     - ``+test=reset_core``, ``+test=reset_port``, ``+test=reset_both``
   * - 19
     - During a core reset a sender that still holds credits sends records.
       The pins take them while the FIFO flushes, and they are lost without
       a count, although no port may accept a transfer while the logic
       behind it is in reset.
     - serious
     - ``pN_rx_ready`` added, high only while the FIFO write side is
       running. Each port also takes the core reset through a
       ``toc_reset_sync`` on pclk (merged by synthesis into
       ``u_ingress3.u_core_rst_sync``), which holds ``pN_rx_ready`` and
       ``pN_rx_credit`` low from the first pclk edge after ``cclk_rst_n``
       falls. A record transferred at that edge is discarded and its credit
       counts as spent, and a transfer is judged only against credits whose
       pulse has reached the pins by its cycle.
     - ``+test=reset_core``, which ends with 40 core resets while every
       port sends, and ``+test=errors``, which ends with transfers on both
       sides of a credit pulse; ``+test=reset_port``, with an access in the
       first cycle after reset
   * - 20
     - At the forward select in B2 the updates at distances 3 and 4 have
       left B3 and the single history register. Two increments of 1 to one
       row three cycles apart leave the count one short.
     - serious
     - Three write-history registers H1 to H3. Row compares in B1 against
       B2, B3, H1 and H2, registered, with the newest match winning.
     - ``+test=forward``, ``models/bank_pipeline.m``
   * - 21
     - The scan swap turns the reset synchronizer flops into SDFH, which
       have no asynchronous reset, and puts the window flops of the clock
       controller on a chain, where shift data can open the capture window.
       A gate test enable on ``scan_en`` would pass PLL pulses outside the
       window.
     - serious
     - Controller and reset synchronizer flops are excluded from the swap
       and the chains. The controller gate has its test enable tied low.
     - scripts/scan_flush (every chain shifted on the final netlist, passed
       on runs/09 layout A and on the final layout of runs/12), and scripts/check_floorplan.tcl, which fails on
       a controller or reset-synchronizer flop made a scan flop or put on a
       chain
   * - 22
     - Threshold 2^46 and a count written to 3 x 2^46 while armed. Two
       increments of 2^46 merged into one update do not fire, while applied
       in order the second one fires after the count wraps past 2^48. Found
       by the unit tests of the bank.
     - serious
     - A counter write at or above the threshold of an armed event fires at
       once to the mask and clears armed and mask, with a sequence number
       like any crossing. Every armed count then stays below its threshold.
     - ``+test=arm``, ``+test=merge``, ``model/test_toc_model.py``
   * - 23
     - ``+test=latency`` measured 16 cclk cycles from completion to firing
       against the limit of 11. The decoded pointer and the show-ahead
       register of the ingress FIFO and two pclk-side registers of the
       firing queue each added a cycle to the crossings.
     - serious
     - The four registers removed. Both FIFOs read the head straight from
       storage through a one-hot read select, valid while the read Gray
       pointer differs from the synchronized write pointer. The figure is
       now 11.
     - ``+test=latency``
   * - 24
     - An arm at threshold 0 with mask 10 fires at once, and an arm at
       threshold 0 with mask 01 follows one cycle later. With the crossing
       clear applied to the result of the successor, the second arm loses
       its armed bit and does not fire, where it must fire at once to 01.
       Found by ``models/bank_pipeline.m``.
     - serious
     - The crossing clear acts on the starting word of the successor, so an
       arm behind a crossing writes its own mask and sets armed.
     - ``models/bank_pipeline.m``, ``+test=forward`` (the case at distances
       1 to 5)
   * - 25
     - An arm at threshold 0 with mask 01 fires at once, and an arm at
       threshold 2 with mask 10 follows one cycle later. Without a clear for
       the fire at once the second arm finds armed set and stores mask 11,
       so port 0 gets a second firing from one arm. Found by
       ``models/bank_pipeline.m``.
     - serious
     - A fire at once, by an arm or a counter write, counts as a crossing
       for the clear.
     - ``models/bank_pipeline.m``, ``+test=forward`` (the case at distances
       1 to 5)
   * - 26
     - ``issue_ok`` counted the groups in X2 to S0 and the next issue, but
       not the group that the current ``issue_ok`` grants in X1. With nine
       groups held and every stage busy, a seventeenth group reaches the
       collector of 16. Found by ``models/fire_order.m``.
     - serious
     - ``issue_ok`` also counts the grant in flight, so issue is allowed
       while at most 8 groups are held.
     - ``models/fire_order.m``, ``+test=forward`` (a stalled queue fills the
       collector and stops issue)
   * - 27
     - ``pclk_rst_n`` released before the cclk sides of the firing queues
       have left RUN. The sequencer has not started to drop, so a firing
       stamped after the release goes into a queue that then flushes it,
       and its port takes the next firing out of order. Found by
       ``models/fire_order.m``.
     - serious
     - The minimum reset length covers every queue cclk side entering
       FLUSH. A port reset loses every firing not transferred when it is
       asserted and every firing stamped until all cclk sides have left RUN.
     - ``models/fire_order.m``, ``+test=reset_port``
   * - 28
     - The chains are stitched by location after global placement, before
       the tree exists. A flop on the register tree then shifts into a flop
       behind a storage clock gate whose clock arrives up to 60 ps later, so
       the SI hop misses hold at FF by up to that difference. Release 1.0
       stitched 5,782 of its 14,859 hops across branches and closed hold
       with about 13,255 buffers, most of them on those hops.
     - moderate (area and power; no functional fault)
     - The tree stage stitches every chain again along the built tree:
       flops of one leaf buffer together, leaves along their branch, each
       branch left once, and a crossing from the later clock to the
       earlier. Chain counts, lengths, domains, the end rule and the scan
       ports stay (specification, section Scan).
     - Run record Tree order and hold margin trials (128 hops across
       branches; 171 hold buffers at the tree stage against 11,175), and the
       final layout of run record Release 1.1 run: scripts/scan_flush, which
       traces and shifts every chain of the final netlist, sign-off's hold
       in shift mode, and scripts/scan_hops.tcl (hold buffers by hop class)
   * - 29
     - Software reads ``reserved_dropped`` (value 12) and clears it with a
       register write of 0. Two reserved records dropped on port 2 between
       the read and the write, and one in the write's own cycle, are lost:
       the write wins over the drops of its cycle, and nothing counts the
       ones before it.
     - serious
     - Register read and clear (sub-opcode 4 on port 0): the response carries
       the count before the request's cycle, and the register is loaded with
       the drop events of that cycle, so every event is counted once
       (Niwot-TOC interface, section Register read and clear and drop
       counts).
     - ``+test=errors`` on the patched RTL, judged by conservation of the
       count: passed in ``make test`` and in the sign-off run of the ECO
       layout (bench and gate-level simulation)
   * - 30
     - The ECO copies the fan-in cones of the changed registers. Adding
       sub-opcode 4 to port 0's ``to_block`` changes ``cfg_valid`` and the
       FIFO pop, so the cones of ``request_data``, ``request_address`` and the
       read pointer run back through port 0's 16-entry FIFO read mux, and
       the copy duplicates about 35 bits of it (about 700 cells, against a
       goal of 400).
     - serious
     - The patch is made at the points of change: every net of the
       resynthesized netlist that the 1.1 layout already has is taken from
       it, a register input whose gate only changes an input is rewired, and
       only the remaining gates are copied (scripts/eco_patch.py, proved
       equal by ABC).
     - ``[frozen]`` figures and the goal ``cells_added`` of the ECO's sign-off
       configuration: 266 cells added (264 of the patch and two driver
       copies), 161 removed, frozen passed on the layout of release 1.2 (run
       record Release 1.2 run; 246 added on the first patch, run record
       Release 1.2 ECO run)
   * - 31
     - Hold repair with a margin on every endpoint buffers unchanged paths,
       since 1.1 signs off hold at +2.0 ps at FF. ``LOCKED`` holds a cell's
       place but not its size or the buffering of its nets: release 1.1's own
       ECO locked every cell and still buffered an unchanged endpoint.
     - serious
     - ``dont_touch`` on every unchanged cell and net while the resizer runs,
       so the margin reaches only paths through a changed net.
     - Goals ``cells_added``, ``cells_moved`` and ``nets_rerouted`` on the
       layout of release 1.2 (run record Release 1.2 run); no start cell was
       sized or moved, and the hold repair inserted no buffer
   * - 32
     - The ECO routes and fills without extraction. On 1.1 the hold gap from
       global route to extraction reached 11 ps at worst, so a patched path
       can go under zero after the route.
     - serious
     - The ECO stage extracts the routed database and times it at SS and FF;
       a path under zero is repaired and routed again before fill.
     - The ECO stage's extraction after its first route found two setup
       misses of 10.4 and 1.6 ps at SS on the first patch (row 37; run
       record Release 1.2 ECO run). On release 1.2 it read setup +9.6 ps
       and hold +2.0 ps, sign-off read +9.7 and +2.0 ps, and no second round
       was needed. The second round itself has not run on any layout, so
       that part of the fix is not covered (run record Release 1.2 run)
   * - 33
     - ``config_dropped`` meets at most 3 drop events in a cycle (port 0
       drops no configuration record), and a port 0 record dropped just
       before the read and clear lands in the request's own cycle. A rule of
       0 to 4 events, or a test that expects that drop in the response, is
       wrong.
     - moderate
     - The interface states 0 to 3 and 0 to 4 and the port 0 case; the
       testbench judges by conservation of the count over a sweep of send
       offsets.
     - ``+test=errors`` on the patched RTL, passed
   * - 34
     - The patched testbench reads the locked 1.1 cases, where sub-opcode 4
       on port 0 is a reserved record, so bench, gate simulations and mutants
       all run the old cases.
     - serious
     - The patched copy has its own case folder, written by the patched
       model, and its ``design.json`` gives every run ``+cases=`` that folder.
     - The ECO configuration's bench in ``make test`` and CI, passed
   * - 35
     - The start database is filled, so no site is free for a new cell.
     - moderate
     - The ECO stage removes the fillers first and fills again at the end.
     - The ECO stage and sign-off's placement check, passed on the ECO
       layout
   * - 36
     - A flop added by the ECO fails ``[frozen]`` clock_tree and changes the
       chain lengths.
     - moderate
     - No register is added: a read and clear sets both the read and the
       write flag of the request, the code that neither uses. A netlist
       patch that needs a new register stops (scripts/eco_patch.py).
     - ``[frozen]`` clock_tree, passed on the layout of release 1.2;
       scripts/scan_flush and scripts/scan_hops.tcl on its netlist
       (``make eco-own-checks``): both passed, with 13,798
       leaf, 925 branch and 128 cross-branch SI hops and 128 hold buffers,
       as on 1.1 (run record Release 1.2 run)
   * - 37
     - The patch gives the new capture enable of the request registers one
       NAND2x2 with 54 loads. After the first ECO route its slew is 278 ps,
       24 pins exceed the slew limit at SS, and two request registers miss
       setup by 10.4 and 1.6 ps. The resizer cannot buffer the net, because
       start cells held by ``dont_touch`` are among its loads (RSZ-3006),
       and the stage's list of changed endpoints missed the two registers,
       whose last gate is a start cell.
     - serious
     - The netlist patch splits every new net of more than 12 loads over
       buffers of up to ten loads each, grouped by place (5 nets, 18
       buffers), and ABC proves the patch again.
     - The ECO stage with that patch, run by hand on the development build:
       the extracted route has +7.3 ps of setup and +2.0 ps of hold, and
       sign-off's slack check passed on it. Its slew still failed at 24 pins
       of two start nets to which the patch adds loads (row 38).
       On the layout of release 1.2 the buffered nets meet setup and slew:
       sign-off passed slack (+9.7 ps at SS) and electrical (run record
       Release 1.2 run)
   * - 38
     - The patch adds four loads to ``_30557_`` and two to ``_30602_``, start
       nets of nine loads across port 0's FIFO read mux, each driven by a
       NAND2x1 that ``dont_touch`` holds at its size. At SS the extracted
       slew of ``_30557_`` rises from 295 ps on 1.1 to 380 ps, and
       ``_30602_`` reaches 333 ps: 24 pins over the limit. One buffer for the
       new loads still left ``_30557_`` at 348 ps, loaded by the buffer's pin
       and a rerouted branch.
     - serious
     - The ECO stage moves the new loads of a start net that gains two or
       more loads and exceeds four fifths of the slew limit at the
       placement estimate to a copy of its driver, beside it on the same
       inputs; the start net keeps its 1.1 pins and wires.
     - Sign-off's electrical check on the layout of release 1.2: 0 pins over
       the limit, worst slew at SS 0.3171 ns as on 1.1; the ECO stage's own
       report of its extracted route, 0 slew violations. With one buffer in
       place of the copy (commit c82edc3) the check failed at 21 pins (run
       record Release 1.2 run)

Mutants caught late
===================

Three of the 30 mutants drawn over all modules first survived the
testbench. Each was a weakness of the tests, and each now has a test that
catches it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Test that now catches it
   * - ``u_cclk_occ.u_scan_en_sync.q`` stuck at 1
     - ``+test=reset_core`` makes 20 cclk captures during the register-file
       clear after ``cclk_rst_n`` and checks that the ports return to service
       as if each capture were two cclk cycles. With the mutant the cclk
       controller opens no window and the return comes late.
   * - ``u_pclk_rst_sync.first_stage`` stuck at 1
     - Every reset in the bench is checked against the least number of pclk
       edges before ``pN_rx_ready`` and the first credit may rise, given in
       the Niwot-TOC interface, section Resets. The mutant returns one edge
       early.
   * - ``u_ingress2.u_fifo.w_cleared`` set outside RUN
     - ``+test=reset_port`` resets the port side in test mode with only pclk
       captures, so the core side cannot answer the flush, and checks that no
       port returns to service. The mutant lets port 2 return.
