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

The picture is layout A of runs/09_route_signoff.rst, the detailed route
as the router left it, drawn by flow/final.tcl without the supply wiring
and reduced to 600 pixels with ImageMagick.

## Targets and results

Figures come from the runs named in the last column, on the commits given
there; runs/index.rst lists every run. The full sign-off run (`signoff run`,
every mode at SS, TT and FF) has run on one routed layout, layout A of
runs/09 (commit 3a89492, the detailed route without the ECO stage). Its
verdict is SIGNOFF FAIL, so nothing below is signed off.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, cclk 1.0625 GHz and pclk 781.25 MHz | slack >= 0 | +3.6 ps in func and capture, +356.3 ps in shift (sign-off, extracted, worst of both clocks) | runs/09 layout A (3a89492) |
| Hold at SS, TT and FF | slack >= 0 | +15.4 ps SS, +4.4 ps TT, **-5.5 ps FF** in all three modes, 8 endpoints (sign-off) | runs/09 layout A (3a89492) |
| Clock insertion at SS, late derate | <= 350 ps | 321.8 ps cclk, 333.0 ps pclk on the routed layout (scripts/clock_report.tcl) | runs/09 layout A (3a89492) |
| Clock skew per domain | <= 80 ps | 49.8 ps cclk, 77.2 ps pclk at SS on the routed layout | runs/09 layout A (3a89492) |
| SLVT share of cells | <= 28% | 12.28% of 55,179 cells | runs/09 layout A (3a89492) |
| Starting utilization | 53% | 53.45% at floorplan, 63.67% in the final layout | runs/09 layout A (3a89492) |
| Outline | aspect <= 1.2 | die 141.912 x 142.020 um (20,154 um2), core 137.592 x 137.700 um | runs/09 (3a89492) |
| Size | about 50,000 placed cells | 50,160 placed, 55,179 in the final layout | runs/02, runs/09 |
| Update rate, spread traffic | >= 4.0 per cclk cycle | 4.00 | bench `+test=capacity` (1678b1b), and sign-off bench on runs/09 |
| Firing rate, four-port masks | >= 1.0 per pclk cycle | 1.00 | bench `+test=fire_rate` (1678b1b), and sign-off bench on runs/09 |
| Completion to firing, no contention | <= 11 cclk cycles | 11 | bench `+test=latency` (1678b1b), and sign-off bench on runs/09 |
| Coverage, lines and branches | >= 90% | 100% and 100% | `make test` (1678b1b), sign-off on runs/09 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make test` (1678b1b), sign-off on runs/09 |
| Global route overflow | 0 | 0 | runs/09 (d716331) |
| Detailed route violations | 0 | **81** Rect Only on M5, on 12 clock nets | runs/09 layout A (b90a196) |
| DRC deck | no marker | **73** markers on 45 of 225 windows (M5.W.3, M6.W.3, M7.W.3, M5.AUX.3), all on clock wires of twice the minimum width | runs/09 layout A (3a89492) |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | runs/09 layout A (3a89492) |
| Slew at every pin | <= 0.32 ns | **2.15 ns** at 8 pins on the two tie cells' nets, every mode and corner; scan_clk port unbuffered | runs/09 layout A (3a89492) |
| Static IR drop per rail | <= 3% | **4.78% VDD, 3.53% VSS**, worst at the register files | runs/09 layout A (3a89492) |
| Power on the workload | none set | 86.9 mW, of which 62.8 mW the register files and 8.8 mW the clock | runs/09 layout A (3a89492) |
| Controller simulations | exact pulse pairs, no pulse under 45% | pass on the final netlist | runs/09 layout A (3a89492) |
| Scan flush of every chain, four-state reset | pass | pass on the final netlist | runs/09 layout A (3a89492) |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete at full size, with `FIRE_QUEUE_DEPTH` 16. The flow runs from
synthesis to GDS on the full design, and the full sign-off run has run on
layout A of runs/09_route_signoff.rst (detailed route without the ECO
stage, commit 3a89492): SIGNOFF FAIL, with 23 checks passed and these
failed, each a row of signoff/pending:

- hold at FF: -5.5 ps in every mode, 8 endpoints;
- electrical: 8 pins at 2.15 ns of slew on the nets of the design's two tie
  cells, and the scan_clk port without a buffer;
- routing and DRC: 81 Rect Only markers from the router, and 73 width and
  bend markers from the DRC deck, all on clock wires that the tree's
  non-default rule draws at twice the minimum width, which the kit
  forbids;
- IR drop: 4.78% on VDD and 3.53% on VSS against 3%, at the register files,
  which draw 72% of the power through the macro grid.

The project's own checks all pass on layout A (insertion, skew, SLVT
share, utilization, controller, four-state and scan-flush simulations,
floorplan rules).

The ECO stage (`make eco`, flow/eco.tcl) now narrows the clock wires to the
layer's width, gives each tie load its own tie cell, buffers scan_clk and
repairs hold on the routed parasitics. Its first run on this route stopped
on a pin without an access point (DRT-1231), which the script now handles;
a second run had not ended when these figures were written, so the ECO
stage has no sign-off figure yet (runs/09). The IR
drop needs more straps and vias over the register files at the floorplan
stage, which means a new run from the floorplan; it has not been made.

RTL freeze is declared at commit b534cb3, the last change to `rtl/`. From
here an RTL change needs a reason from a report, a review or a failing
test. The outline above is the one that the freeze fixes.

## Layout of the repository

| path | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds the behavioural model of the register file |
| `tb/`, `model/`, `tests/cases/` | the self-checking testbench, the Python reference model and the cases it generates |
| `models/` | Murphi models of the bank pipeline and the firing order (`make model`, outside CI) |
| `constraints/` | SDC for the modes func, shift and capture, and the flow's own SDC |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (floorplan, clock tree, Vt share, controller, scan and four-state simulations) |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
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
| `make signoff` | every stage to GDS, then the full sign-off run, the project's own checks and their fault cases |
| `make own-checks`, `make check-faults` | the project's own checks on the final layout, and each of them on a bad input |
| `make model` | the Murphi models |

CI runs `.ci/run` on every landing: `make test`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
and scan rule check.
