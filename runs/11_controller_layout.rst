Controller simulation on the laid-out controllers
=================================================

scripts/occ_layout simulates the two clock controllers as they are laid
out, with the delays of the layout. It takes from the netlist the fan-in of
each controller's clock mux (``u_cclk_occ.u_mux.u_mux``,
``u_pclk_occ.u_mux.u_mux``) back to the ports, writes it as a netlist of its
own and runs tb/occ/toc_occ_layout_tb.sv on it in Icarus
(``-gspecify -ginterconnect``) with an SDF per corner. The SDF is written by
OpenROAD from the database with the Liberty of one corner per session, on
the extracted parasitics (final_ss.spef and final_ff.spef of the final
layout) or, in development, on ``estimate_parasitics``. The slow corner
takes the SDF's maximum values and the fast corner its minimum values.

On the databases below the fan-in holds 72 cells: both controllers' 14 flops,
gates, muxes and select inverters, their gate and window logic (16 cells,
among them the one AND2 that synthesis shares for the scan select of both
muxes), the two tie cells on the gates' test enables, the input buffers
cclk_input and pclk_input, 27 BUFx4 of the two controller delay chains,
scan_clk_input, and the port buffers of test_mode, scan_en, test_cap_req
and test_cap_domain.

Each bench run checks one controller while both PLL clocks run. It
counts the output pulses in functional mode against the PLL edges, in
shift against the scan_clk pulses, and for each capture request expects
two pulses one PLL period apart on the controller under test and none on
the other one. The request comes at 32 phases of the PLL period and the
switch from capture back into shift at 32 phases in another order. A
request for the other domain, and a request while scan_en is high, must
give no pulse. Every high and low pulse of the output is measured against
45% of the PLL period.

Cell models and delays
----------------------

The kit's cell models carry specify blocks, and the SDF annotates them
directly. Three things had to be settled first:

- The kit ships RVT models only. Each LVT and SLVT cell in the fan-in is
  a run-time copy of its RVT model under its own name, outside the
  repository.
- The kit's models are timed in ns with 10 ps steps, which would round
  every delay. Icarus also ignores the SDF header's time unit. It reads a
  cell delay in the unit of the cell's timescale and a wire delay in that
  of the bench, so a first run applied the port wire delays 1000 times too
  small. The copies, the netlist and the SDF are now all in ps with fs
  steps.
- Icarus has no COND or TIMINGCHECK support, so the SDF keeps only the
  unconditional IOPATHs that OpenSTA writes beside the conditional ones,
  and no timing check.
  The flops and the gate latch therefore never go metastable in this
  simulation.

As a check on the annotation, the script sums the SDF's rising delays from
the PLL port to the mux output. The bench must measure the same delay in
functional mode within 0.5 ps, and it did in every run below.

Development runs
----------------

The final layout did not exist yet, so the script ran on two development
databases. Neither is the final layout.

- **CTS**: the 4_cts.odb that ``make cts`` wrote in build/flow from the
  working tree at commit 7fe9f1c, copied to build/occ_layout_dev/cts, with
  ``estimate_parasitics -placement``.
- **GRT**: the same database after a global route of its own in
  build/occ_layout_dev/grt_own (flow/grt.tcl's layers and layer
  adjustments, without its repair), overflow 0, 472,536 um of wire, with
  ``estimate_parasitics -global_routing``. The flow's own 5_grt.odb was
  still in its hold repair when these runs were made.

The netlist of each database came from ``write_verilog`` in the same folder.
The CTS run was::

    OCC_LAYOUT_NETLIST=build/occ_layout_dev/cts/4_cts.v \
    OCC_LAYOUT_DB=build/occ_layout_dev/cts/4_cts.odb \
    OCC_LAYOUT_PARASITICS=placement \
    OCC_LAYOUT_WORK=build/occ_layout_dev/cts/run scripts/occ_layout

Every run passed. Functional counts 60 pulses in 60 PLL cycles, shift 204
pulses in 204 scan_clk cycles and capture 64 pulses for 32 requests. No
request for the other domain, or made while scan_en was high, gave a
pulse. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Database
     - Controller
     - Corner
     - Shortest high
     - Shortest low
     - 45% of period
     - Port to mux output
   * - CTS
     - cclk
     - SS
     - 475.7
     - 465.5
     - 423.5
     - 59.1
   * - CTS
     - pclk
     - SS
     - 645.4
     - 634.6
     - 576.0
     - 57.1
   * - CTS
     - cclk
     - FF
     - 471.8
     - 469.4
     - 423.5
     - 34.6
   * - CTS
     - pclk
     - FF
     - 641.2
     - 638.8
     - 576.0
     - 33.6
   * - GRT
     - cclk
     - SS
     - 475.7
     - 465.5
     - 423.5
     - 60.0
   * - GRT
     - pclk
     - SS
     - 645.3
     - 634.7
     - 576.0
     - 58.5
   * - GRT
     - cclk
     - FF
     - 471.8
     - 469.3
     - 423.5
     - 35.2
   * - GRT
     - pclk
     - FF
     - 641.2
     - 638.8
     - 576.0
     - 34.4

The shortest pulses are the PLL pulses themselves, made uneven by a few ps
by the different rise and fall delays of the path. No switch between shift
and capture gave a shorter one.

Fault case
----------

``scripts/occ_layout --fault`` takes the gate's enable around its latch in
the gate model, so the enable from the window flops reaches the clock
directly. On the GRT database it failed with ``OCC LAYOUT FAIL``. The
first short pulse of each failing run, and the summary::

    pclk ss: FAIL: output high for 237.9 ps at 129516.8 ps, shorter than 576.0 ps
    cclk ff: FAIL: output high for 178.4 ps at 104507.5 ps, shorter than 423.5 ps
    pclk ff: FAIL: output high for 402.2 ps at 129488.6 ps, shorter than 576.0 ps

    controller corner   period  functional   shift  capture requests stray  high (ps)  low (ps)  45% (ps) delay (ps)  result
    cclk       ss       941.18       60/60 204/204    64/64       32     0      475.7     465.5     423.5       60.0  pass
    pclk       ss      1280.00       60/60 204/204    96/64       32     0      237.9     634.7     576.0       58.5  FAIL
    cclk       ff       941.18       60/60 204/204    96/64       32     0      178.4     469.3     423.5       35.2  FAIL
    pclk       ff      1280.00       60/60 204/204    96/64       32     0      242.3     638.8     576.0       34.4  FAIL
    OCC LAYOUT FAIL

Each capture then gave three pulses instead of two, the first and last of
them cut short. The cclk controller passed at SS even with the fault.
There its controller flops are clocked at 313 ps, at the end of the delay
chain, and the enable reaches the gate 557 ps after the PLL edge, 63 ps
after the gate's clock has fallen. The latch is thus what keeps the output
clean in three of the four cases, and at cclk SS the enable arrives during
the low phase in any case.

Final layout
------------

``make signoff`` of commit 3e4a1ec ran the script on the final layout of
runs/12_closure_run.rst (final.v, 7_final.odb, final_ss.spef and
final_ff.spef), with the same 72 cells in the fan-in::

    controller corner   period  functional   shift  capture requests stray  high (ps)  low (ps)  45% (ps) delay (ps)  result
    cclk       ss       941.18       60/60 204/204    64/64       32     0      475.8     465.4     423.5       58.4  pass
    pclk       ss      1280.00       60/60 204/204    64/64       32     0      645.4     634.6     576.0       56.2  pass
    cclk       ff       941.18       60/60 204/204    64/64       32     0      471.8     469.4     423.5       34.3  pass
    pclk       ff      1280.00       60/60 204/204    64/64       32     0      641.2     638.8     576.0       33.2  pass
    OCC LAYOUT PASS

Its fault case, in the same run, failed as it should, the first short pulse
being ``pclk ss: FAIL: output high for 254.3 ps at 129514.7 ps, shorter
than 576.0 ps``.

Not simulated
-------------

Synchronizer metastability and the gate latch's setup and hold are not
simulated, since Icarus ignores timing checks.
