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

![Routed niwot_toc: register files in the south band, port pins on the north edge, test pins on the west edge, signal wires on M2 to M7](runs/route.png)

The picture is the final layout of runs/12_closure_run.rst (commit
3e4a1ec), drawn by flow/final.tcl without the supply wiring and reduced to
600 pixels with ImageMagick. The wide vertical bars are the M9 straps,
which are the block's supply pins.

## Targets and results

The design is signed off: `make signoff` of commit 3e4a1ec gave
**SIGNOFF PASS** (signoff 1.6d, 28 checks passed, 6 not applicable), and
the hand-off views, the project's own checks and their fault cases passed in
the same run (runs/12_closure_run.rst). The stages ran by make on committed
scripts from an empty build folder, the ECO stage and the stages after it
twice, as that record describes.

**Release 1.0** is commit 43cc874, which adds its release notes
(doc/release_1.0.rst) to the layout of 3e4a1ec; the commits between the two
change only documents, run records and the floorplan check's fault case.

Every figure below comes from that run unless its row names another.
runs/index.rst lists every run, and runs/signoff.csv holds the figures
that `signoff run --record` wrote.

| Target (specification) | Limit | Measured | Signed off | Run |
|---|---|---|---|---|
| Setup at SS, TT, FF, func and capture | slack >= 0 | +14.7, +271.1, +375.6 ps | yes, sign-off | runs/12 (3e4a1ec) |
| Setup at SS, TT, FF, shift | slack >= 0 | +296.3, +463.0, +557.2 ps | yes, sign-off | runs/12 (3e4a1ec) |
| Hold at SS, TT, FF, every mode | slack >= 0 | +22.5, +13.0, +5.5 ps | yes, sign-off | runs/12 (3e4a1ec) |
| Clock insertion at SS, late derate | <= 350 ps | 323.1 ps cclk, 332.3 ps pclk, 323.0 ps scan_clk (scripts/clock_report.tcl) | own check, passed | runs/12 (3e4a1ec) |
| Clock skew per domain at SS | <= 80 ps | 52.0 ps cclk, **79.4 ps pclk**, 72.6 ps scan_clk (scripts/clock_report.tcl) | own check, passed | runs/12 (3e4a1ec) |
| Port register skew | 5% of the period | 39.0 ps pclk at SS, against 64 ps | yes, sign-off | runs/12 (3e4a1ec) |
| Clock pin slew at TT | <= 60 ps | 25.6 ps | yes, sign-off | runs/12 (3e4a1ec) |
| Slew and capacitance at every pin | <= 0.32 ns, Liberty | worst 0.3154 ns at SS, 0 pins over | yes, sign-off | runs/12 (3e4a1ec) |
| Static IR drop per rail | <= 3% | 2.75% VDD (19.2 mV), 1.93% VSS (13.5 mV), estimates (typical-only register files) | yes, sign-off | runs/12 (3e4a1ec) |
| Router and DRC markers | none | 0 router, 0 judged deck markers (45 of 225 windows) | yes, sign-off | runs/12 (3e4a1ec) |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | yes, sign-off | runs/12 (3e4a1ec) |
| SLVT share of cells | <= 28% | 10.36% of 65,558 cells (scripts/vt_share.tcl) | own check, passed | runs/12 (3e4a1ec) |
| Starting utilization | 53% | 53.45% at floorplan, 67.57% in the final layout | own check, passed | runs/12 (3e4a1ec) |
| Outline | die area <= 20,155 um2, aspect <= 1.2 | die 141.912 x 142.020 um (20,154 um2), core 137.592 x 137.700 um | yes, sign-off goal | runs/12 (3e4a1ec) |
| Size | about 50,000 placed cells | 50,747 cells at placement, 65,558 in the final layout (46,010 without buffers and ties) | yes, sign-off size | runs/12 (3e4a1ec) |
| Update rate, spread traffic | >= 4.0 per cclk cycle | 4.00 | yes, sign-off bench | runs/12 (3e4a1ec) |
| Firing rate, four-port masks | >= 1.0 per pclk cycle | 1.00 | yes, sign-off bench | runs/12 (3e4a1ec) |
| Completion to firing, no contention | <= 11 cclk cycles | 11 | yes, sign-off bench | runs/12 (3e4a1ec) |
| Coverage, lines and branches | >= 90% | 100% and 100% | yes, sign-off | runs/12 (3e4a1ec) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | yes, sign-off | runs/12 (3e4a1ec) |
| Power on the workload | none set | 87.1 mW, of which 62.8 mW the register files (an estimate) and 8.8 mW the clock | yes, sign-off | runs/12 (3e4a1ec) |
| Controller simulation, RTL | exact pulse pairs, no pulse under 45% | pass (scripts/occ_sim, RTL with kit-cell models) | own check, passed | runs/12 (3e4a1ec) |
| Controller simulation, laid-out controllers | exact pulse pairs, no pulse under 45% | pass at SS and FF, shortest pulse 465.4 ps cclk and 634.6 ps pclk (scripts/occ_layout, final netlist and SDF) | own check, passed | runs/12 (3e4a1ec) |
| Scan flush of every chain | pass | pass, 8 chains on the final netlist (scripts/scan_flush) | own check, passed | runs/12 (3e4a1ec) |
| Four-state reset | no unknown control output | pass on the RTL (scripts/four_state) | own check, passed | runs/12 (3e4a1ec) |
| Hand-off views | written and read back | 13 views, VIEWS PASS (scripts/check_views) | own check, passed | runs/12 (3e4a1ec) |

## Status

Closed: every check of the sign-off command passes on the final layout,
and so do the project's own checks and their fault cases. The figures that
rest on the register file's typical-only model (its power, the IR drop and
the timing of paths that touch it) are estimates.

Open, and left as they are:

- pclk skew is 79.4 ps at SS against its limit of 80 ps, so any change to
  the tree or to the pclk registers needs the clock report again.
- Hold is closed by about 13,300 hold buffers, most of them on SI hops
  between the register tree and the trees behind the storage clock gates.
  The chains are not ordered by clock branch.
- flow/ and the scripts that the stages read were not given the style pass
  or the folding of repeated steps that `duplicates` found (log figures in
  grt, drt and eco, the layout picture in place and final), so that the
  scripts stay those that made the figures above.
- One uninterrupted `make signoff` of 3e4a1ec in a fresh checkout with an
  empty build folder gave SIGNOFF PASS with the same figures
  (doc/release_1.0.rst).

RTL freeze is declared at commit b534cb3, the last change to `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing
test. The outline above is the one that the freeze fixes, and
flow/floorplan.tcl takes it as fixed figures.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural model of the register file |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the cases it generates |
| `models/` | Murphi models of the bank pipeline and the firing order (`make model`, outside CI) |
| `constraints/` | SDC for the modes func, shift and capture, and the flow's own SDC |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, clock tree, Vt share, controller, laid-out controller, scan and four-state simulations, hand-off views) and the grid's drop estimate |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures (`runs/signoff.csv`, written by `signoff run --record`) |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU
make, and the ASAP7 kit and platform under `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/niwot_toc.toml --only lock,design,bench,coverage,mutants` |
| `make ci-flow` | synthesis, floorplan and global placement, with every mode's constraints checked |
| `make place`, `make cts`, `make grt`, `make drt`, `make eco`, `make final` | the flow stage by stage, each from the checkpoint of the one before |
| `make signoff` | every stage to GDS, the ECO stage included, then the full sign-off run, the hand-off views, the project's own checks and their fault cases |
| `make views` | the hand-off views of the final layout in `build/flow/views`, checked by scripts/check_views |
| `make ir-estimate` | the grid's static drop on the placed database, at the loads of sign-off's analysis |
| `make own-checks`, `make check-faults` | the project's own checks on the final layout, and each of them on a bad input |
| `make model` | the Murphi models |

CI runs `.ci/run` on every landing: `make test`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
and scan rule check.
