# Niwot-TOC

Niwot-TOC is the triggered-operation coordinator of a four-port HPC NIC. Each
port's transport engine sends completion records (success and failure
increments, arms with a threshold and port mask, configuration) into 512
counting events. When an armed event's success count crosses its threshold,
the block stamps a 16-bit global sequence number and sends the firing to
every port in the mask, with every port seeing the firings in one order.
It is one flat ASAP7 block with eight `fakeregfile_128x64` register files,
a 1.0625 GHz core clock (cclk), a 781.25 MHz port clock (pclk) and a
100 MHz scan clock. It is to be signed off in functional, scan shift and
at-speed capture modes.

![Routed niwot_toc of release 1.3: register files in the south band, port pins on the north edge, test pins on the west edge, cell rows and signal wires on M2 to M7](runs/route_1.3.png)

The picture is the final layout of release 1.3 (runs/17_release_1.3_run.rst,
built by the flow of commit 854640e), drawn by flow/final.tcl without the supply straps and the
M9 supply pins and reduced to 600 pixels with ImageMagick.

## Releases

| Release | Commit | Layout built by | Verdict |
|---|---|---|---|
| 1.3 | 37b9ed0 | `make signoff` from an empty build folder, started at b86f456 and signed off at 854640e (runs/17_release_1.3_run.rst) | SIGNOFF PASS |
| 1.2 | 0fbfe25 | `make signoff` of 970ef8f, an ECO on the 1.1 layout (runs/16_release_1.2_run.rst) | SIGNOFF PASS |
| 1.1 | a63449f | `make signoff` of ce8a57d from an empty build folder (runs/14_release_1.1_run.rst) | SIGNOFF PASS |
| 1.0 | 43cc874 | `make signoff` of 3e4a1ec (runs/12_closure_run.rst) | SIGNOFF PASS |

Release 1.3 is the current release, commit 37b9ed0, with its notes in doc/release_1.3.rst.
It lays the block out again with three faults of release 1.2 mended. A
transfer is judged only against credits whose pulse on `pN_rx_credit` has
reached the pins by its cycle (1.2 took a transfer made in the cycle before
a pulse and dropped the next legal one). `pN_rx_ready` and `pN_rx_credit`
fall at the first pclk edge after `cclk_rst_n` falls, through a pclk
reset synchronizer of the core reset (1.2 took records for up to five
edges and lost them). The func and shift constraints hold the clock mux
selects rather than the clock gate enables, so each handed-off SDC read
alone in OpenSTA times every register (on this netlist the former func SDC
leaves 14,873 registers without a clock edge, and the former shift SDC the
5,760 FIFO storage flops).

The read and clear of release 1.2 is now part of `rtl/` and `model/`. The
testbench and its cases stay frozen at release 1.1; the patches in
`bench/` add the tests of 1.2 and 1.3, and `make src` applies them to a
copy under `build/design`, which `signoff/niwot_toc.toml` signs off. The
netlist ECO of release 1.2 is not used by the 1.3 layout. Its scripts and
patches (flow/eco_read_clear.tcl, scripts/eco_patch.py,
scripts/eco_picture.tcl, eco/read_clear/ and
signoff/niwot_toc_read_clear.toml) stay in the tree, outside the build and
CI, and run at commit 970ef8f. Each older release is rebuilt by checking
out its commit and running `make signoff` in an empty build folder.

## Targets and results

Release 1.3 is signed off: `make signoff` in a fresh checkout with an
empty build folder, started at commit b86f456 and signed off at 854640e
(which changes only the sign-off configuration), gave **SIGNOFF PASS**
(signoff 1.6d, 27 checks passed, 7 not applicable: frozen, antenna,
rebuilt, levels, faults, record, and lock, since a fresh checkout has no
locked copy beside it; lock passed 3 of 3 in the development run on the
same layout). The hand-off views, the project's own checks and every fault
case passed in the same `make signoff`. Every figure below comes from that run
(runs/17_release_1.3_run.rst); runs/index.rst lists every run, and
runs/signoff.csv holds the figures that `signoff run --record` wrote.

| Target (specification) | Limit | Measured | Signed off |
|---|---|---|---|
| Setup at SS, TT, FF, func and capture | slack >= 0 | +28.8, +272.4, +363.9 ps | sign-off |
| Setup at SS, TT, FF, shift (`scan_en` free) | slack >= 0 | +346.0, +498.8, +586.5 ps | sign-off |
| Hold at SS, TT, FF, every mode | slack >= 0 | +27.0, +12.1, +2.2 ps | sign-off |
| Clock insertion at SS, late derate | <= 350 ps | 324.9 ps cclk, 333.0 ps pclk, 321.9 ps scan_clk (scripts/clock_report.tcl) | own check |
| Clock skew per domain at SS | <= 80 ps | 53.2 ps cclk, 53.9 ps pclk, 53.2 ps scan_clk (scripts/clock_report.tcl) | own check |
| Port register skew | 5% of the period | 20.4 ps pclk at SS, against 64 ps | sign-off |
| Clock pin slew at TT | <= 60 ps | 24.9 ps | sign-off |
| Slew and capacitance at every pin | <= 0.32 ns, Liberty | worst 0.3152 ns at SS, 0 pins over | sign-off |
| Static IR drop per rail | <= 3% | 2.62% VDD (18.4 mV), 1.97% VSS (13.8 mV), estimates (typical-only register files) | sign-off |
| Router and DRC markers | none | 0 router, 0 judged deck markers (45 of 225 windows) | sign-off |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | sign-off |
| SLVT share of cells | <= 28% | 14.05% of 52,421 cells (scripts/vt_share.tcl) | own check |
| Starting utilization | 53% | 53.60% at floorplan, 62.59% in the final layout | own check |
| Outline | die area <= 20,155 um2, aspect <= 1.2 | die 141.912 x 142.020 um (20,154 um2), core 137.592 x 137.700 um | sign-off goal |
| Size | about 50,000 placed cells | 52,421 in the final layout (46,202 without buffers and ties) | sign-off size |
| Update rate, spread traffic | >= 4.0 per cclk cycle | 4.00 | sign-off bench |
| Firing rate, four-port masks | >= 1.0 per pclk cycle | 1.00 | sign-off bench |
| Completion to firing, no contention | <= 11 cclk cycles | 11 | sign-off bench |
| Coverage, lines and branches | >= 90% | 100% and 100% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | sign-off |
| Standard-cell area (goal of the release) | <= 9,600 um2 | 9,531.4 um2 | sign-off goal |
| Power on the workload (goal of the release) | <= 87.7 mW | 86.78 mW, of which 62.78 mW the register files (an estimate) and 8.76 mW the clock | sign-off goal |
| Controller simulation, RTL | exact pulse pairs, no pulse under 45% | pass (scripts/occ_sim) | own check |
| Controller simulation, laid-out controllers | exact pulse pairs, no pulse under 45% | pass at SS and FF, shortest pulse 465.4 ps cclk and 634.6 ps pclk (scripts/occ_layout) | own check |
| Scan flush of every chain | pass | pass, 8 chains traced and shifted on the final netlist (scripts/scan_flush) | own check |
| Four-state reset | no unknown control output | pass on the RTL (scripts/four_state) | own check |
| Hand-off views | written and read back, every register timed by each SDC alone | 15 views, VIEWS PASS; func and capture 14,887 registers clocked, shift 29,718 scan inputs timed (scripts/check_views) | own check |

## Status

Closed: every check of the sign-off command passes on the layout of
release 1.3, with its hand-off views, the project's own checks and every
fault case, and both goals of the release are met
(runs/17_release_1.3_run.rst). The figures that rest on the register file's
typical-only model (its power, the IR drop and the timing of paths that
touch it) are estimates. signoff/pending lists nothing. RTL freeze was
declared at commit b534cb3; release 1.3 changes `rtl/` for the two faults
that the tests in `bench/` show on the RTL of release 1.2.

Open, and left as they are:

- The delay from `cclk_rst_n` to the port registers runs through the clear
  pins of two reset synchronizers, which neither the constraints nor
  sign-off time. With OpenSTA's clear arcs enabled it is up to 0.94 ns at SS
  on this layout (0.51 ns from `pclk_rst_n`), under one pclk period, which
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
  `cclk_rst_n`.
- From release 1.2: a read and clear still in port 0's ingress FIFO at a
  port reset is lost unexecuted, and a mutant draw other than sign-off's
  (seed 2) leaves one survivor in the read and clear decode.
- From release 1.1: the hold margin after the global route (2 ps) is below
  the gap measured from the global route to extraction (4.65 ps at the
  99th percentile in this run); 144 of the 150 hold buffers are on
  functional paths, most at synchronizer first stages, and were not
  examined one by one; flow/ was not given the style pass or the folding of
  repeated steps that `duplicates` found.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural model of the register file |
| `tb/`, `tests/cases/` | the self-checking testbench and its cases, frozen at release 1.1 |
| `model/` | the Python reference model, which writes the cases of the patched bench |
| `bench/` | the patches of the testbench for releases 1.2 (read and clear) and 1.3 (credit check and core reset at the ports), applied to a copy under build/design by `make src` |
| `models/` | Murphi models of the bank pipeline and the firing order (`make model`, outside CI) |
| `constraints/` | SDC for the modes func, shift and capture, and the flow's own SDC |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and release 1.2's ECO stage (eco_read_clear.tcl, run at commit 970ef8f) |
| `scripts/` | the project's own checks (floorplan, clock tree, Vt share, controller, laid-out controller, scan and four-state simulations, hand-off views), the grid's drop estimate, the report of scan hops and hold buffers by hop class (scan_hops.tcl), the design.json of the patched copy (copy_design.py), and release 1.2's ECO netlist patch (eco_patch.py) and picture (eco_picture.tcl), which run at commit 970ef8f |
| `eco/read_clear/` | release 1.2's patches of the RTL and the model for read and clear, which run at commit 970ef8f; both changes are in `rtl/` and `model/` since release 1.3 |
| `signoff/` | the sign-off configuration (`niwot_toc.toml`), release 1.2's ECO configuration (`niwot_toc_read_clear.toml`, run at commit 970ef8f), the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures (`runs/signoff.csv`, written by `signoff run --record`) |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU
make, patch and NumPy, and the ASAP7 kit and platform under `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `make src`, then `signoff run --only lock,design,bench,coverage,mutants` of `signoff/niwot_toc.toml` on the patched copy |
| `make src` | the copy of the RTL, the model and the patched testbench under build/design, its cases and its design.json |
| `make ci-flow` | synthesis, floorplan and global placement, with every mode's constraints checked |
| `make place`, `make cts`, `make grt`, `make drt`, `make eco`, `make final` | the flow stage by stage, each from the checkpoint of the one before |
| `make signoff` | every stage to GDS, then the full sign-off run, the hand-off views, the project's own checks and their fault cases |
| `make views` | the hand-off views of the final layout in `build/flow/views`, checked by scripts/check_views |
| `make ir-estimate` | the grid's static drop on the placed database, at the loads of sign-off's analysis |
| `make own-checks`, `make check-faults` | the project's own checks on the final layout, with the scan hop and hold buffer report, and each check on a bad input |
| `make model` | the Murphi models |

CI runs `.ci/run` on every landing: `make test`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
and scan rule check.
