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

![Placement of niwot_toc: register files in the south band, port pins on the north edge, test pins on the west edge](runs/place.png)

The picture is the first placement (runs/02_first_placement.rst), made by flow/place.tcl and reduced to 600 pixels with ImageMagick.

## Targets and results

Figures come from the runs named in the last column, on the commits given
there; runs/index.rst lists every run. Sign-off (`signoff run` in full) has
not yet run on a routed layout, so nothing below is signed off.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| cclk setup at SS, 1.0625 GHz | slack >= 0 | +3.0 ps placed, ideal clocks; +0.06 ps (worst of both clocks) after global route on the third tree, flow estimate | runs/02 (7e0d97f), runs/08 (2a2b8ce) |
| pclk setup at SS, 781.25 MHz | slack >= 0 | +256.5 ps placed, ideal clocks | runs/02 (7e0d97f) |
| Hold at FF | slack >= 0 | +4.29 ps after global route on the third tree, flow estimate | runs/08 (2a2b8ce) |
| Clock insertion at SS, late derate | <= 350 ps | 338.5 ps cclk, 334.3 ps pclk on the third tree with estimated wires; not yet measured on a routed layout | runs/07 (2a2b8ce) |
| Clock skew per domain | <= 80 ps | 48.3 ps cclk, 59.8 ps pclk at SS on the third tree | runs/07 (2a2b8ce) |
| SLVT share of cells | <= 28% | 12.28% after global route | runs/08 (2a2b8ce) |
| Starting utilization | 53% | 53.0% at floorplan, 63.7% after global route | runs/02, runs/08 |
| Outline | aspect <= 1.2 | die 141.912 x 142.020 um (20,154 um2), core 137.592 x 137.700 um | runs/02 (7e0d97f) |
| Size | about 50,000 placed cells | 50,160 placed, 55,198 after the tree, hold buffers and global route | runs/02, runs/08 |
| Update rate, spread traffic | >= 4.0 per cclk cycle | 4.00 | bench `+test=capacity` (1678b1b) |
| Firing rate, four-port masks | >= 1.0 per pclk cycle | 1.00 | bench `+test=fire_rate` (1678b1b) |
| Completion to firing, no contention | <= 11 cclk cycles | 11 | bench `+test=latency` (1678b1b) |
| Coverage, lines and branches | >= 90% | 100% and 100% | `make test` (1678b1b) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `make test` (1678b1b) |
| Global route overflow | 0 | 0 | runs/08 (2a2b8ce) |
| Static IR drop per rail | <= 3% | not yet run | |
| Timing in func, shift and capture at SS and FF, extracted | slack >= 0 | not yet run on a routed layout | |
| Controller simulations | exact pulse pairs, no pulse under 45% | pass on the RTL | scripts/occ_sim (d68140a) |

## Status

The RTL, the testbench, the reference model and the Murphi models are
complete at full size, with `FIRE_QUEUE_DEPTH` 16. The flow runs from
synthesis through the third clock tree and global route on the full design
(runs/07, runs/08). Sign-off groups run on the netlist of the third tree
(commit 2a2b8ce, with its nets renamed as flow/final.tcl now does) passed
gatesim, size, equiv, rtl, structure, crossings, placement, macros and
grid; they are checks of that netlist, not of a routed layout. The open
items are:

- detailed route: the route of the third tree stalled at 78 violations
  and was stopped after 4.5 hours, before it wrote a database
  (runs/08_route_third.rst), so there is no GDS, no extracted timing in any
  mode or corner, no IR-drop, DRC or LVS figure and no full sign-off run,
  and the design is not signed off. The global route now leaves less room
  on M2 and M3, the router stops after 20 passes, and the ECO stage routes
  what is left; that flow has not yet run;
- `make signoff` now runs the full sign-off, the project's own checks
  (`make own-checks`) and their fault cases (`make check-faults`), but has
  not yet run end to end; the fault cases were run on the tree-stage
  database (`FAULT_STAGE=4_cts`), where each check rejected its bad input.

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
| `runs/` | the run table and a record of each run that decided something |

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
