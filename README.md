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

![Routed niwot_toc of release 1.1: register files in the south band, port pins on the north edge, test pins on the west edge, cell rows and signal wires on M2 to M7](runs/route.png)

The picture is the final layout of release 1.1 (runs/14_release_1.1_run.rst,
commit ce8a57d), drawn by flow/final.tcl without the supply straps and the
M9 supply pins and reduced to 600 pixels with ImageMagick.

## Releases

| Release | Commit | Layout built by | Verdict |
|---|---|---|---|
| 1.2 | 0fbfe25 | `make signoff` of 970ef8f, the 1.1 stages reused from 1.1's empty-folder build by content stamp (runs/16_release_1.2_run.rst) | SIGNOFF PASS (ECO configuration; 1.1 configuration again) |
| 1.1 | a63449f | `make signoff` of ce8a57d from an empty build folder (runs/14_release_1.1_run.rst) | SIGNOFF PASS |
| 1.0 | 43cc874 | `make signoff` of 3e4a1ec (runs/12_closure_run.rst) | SIGNOFF PASS |

Release 1.2 is the current release, commit 0fbfe25, with its release
notes in doc/release_1.2.rst: register read and clear, made as a netlist
ECO on the layout of release 1.1. Release 1.1, commit a63449f, with its
release notes in doc/release_1.1.rst, lays out the RTL, outline and testbench of 1.0 again,
with the scan chains stitched along the clock tree and hold margins taken
from measurement, and takes back the area and power of about 13,000 hold
buffers. Release 1.0 is rebuilt by checking out its commit, 43cc874, and
running `make signoff` in an empty build folder; its notes are
doc/release_1.0.rst.

## Release 1.2: register read and clear

Release 1.2 adds register read and clear (configuration sub-opcode 4 on
port 0, Niwot-TOC interface, section Register read and clear and drop
counts) as a netlist ECO on the layout of release 1.1. The frozen RTL,
model, testbench, cases, flow up to the final stage, constraints and
`design.json` of 1.1 stay as they are. The RTL, model and testbench changes
are patches in eco/read_clear, which `make eco-source` applies to a copy
under build/eco_read_clear/src. scripts/eco_patch.py makes the netlist
patch, and flow/eco_read_clear.tcl applies it to 1.1's final database.
`make signoff` signs off the 1.1 layout with `signoff/niwot_toc.toml` and,
beside it, the ECO layout with `signoff/niwot_toc_read_clear.toml`.

Release 1.2 is signed off: `make signoff` of commit 970ef8f gave
**SIGNOFF PASS** for the ECO configuration (28 checks passed, 6 not
applicable), with setup +9.7 ps and hold +2.0 ps at their worst corners, 0
pins over the slew limit, 266 cells added (264 of the netlist patch and
two copies of start drivers that take the new loads of two weak start
nets), 161 removed, no start cell moved or resized, 785 nets rerouted and
no clock net among those that the ECO changed. The ECO layout's hand-off views (VIEWS PASS), the project's own checks and every fault case, the patch proof's among them, passed in the same run. The same run signed off the 1.1 layout again. The
record is runs/16_release_1.2_run.rst, with the ECO layout's picture
(runs/route_1.2.png, the added cells ringed), and the release notes are
doc/release_1.2.rst.

## Targets of release 1.1

These are the goals of the release against the 1.0 layout. Cell area and
power are also goals of the sign-off configuration (signoff/niwot_toc.toml).

| Figure | Release 1.0 (3e4a1ec) | Goal | Release 1.1 (ce8a57d) | Met |
|---|---|---|---|---|
| Hold buffers in the final layout (by name; all BUFx2_ASAP7_75t_R) | 13,255 | at most 3,000 | 128 (0 on one leaf, 1 on one branch, 4 across branches, 123 functional; scripts/scan_hops.tcl) | yes |
| Cells in the final layout | 65,558 | at most 56,000 | 52,205 (scripts/vt_share.tcl) | yes |
| Standard-cell area | 10,474.6 um2 | at most 9,900 um2 | 9,502.3 um2 | yes, sign-off goal |
| Power on the workload | 87.12 mW: register files 62.8, clock 8.8, sequential and combinational 15.5 together | lower | 86.79 mW: register files 62.79, clock 8.78, sequential 12.90, combinational 2.32 | yes, sign-off goal |
| pclk skew at SS, routed | 79.4 ps | at most 70 ps | 58.1 ps (scripts/clock_report.tcl) | yes |

## Targets and results

Release 1.1 is signed off: `make signoff` of commit ce8a57d in a fresh
checkout with an empty build folder gave **SIGNOFF PASS** (signoff 1.6d, 28
checks passed, 6 not applicable). The hand-off views, the project's own checks and every fault case passed in the same `make signoff`. Every figure below comes
from that run (runs/14_release_1.1_run.rst) unless its row names another.
runs/index.rst lists every run, and runs/signoff.csv holds the figures that
`signoff run --record` wrote.

| Target (specification) | Limit | Measured | Signed off | Run |
|---|---|---|---|---|
| Setup at SS, TT, FF, func and capture | slack >= 0 | +20.3, +272.4, +369.5 ps | yes, sign-off | runs/14 (ce8a57d) |
| Setup at SS, TT, FF, shift | slack >= 0 | +289.9, +459.2, +554.4 ps | yes, sign-off | runs/14 (ce8a57d) |
| Hold at SS, TT, FF, every mode | slack >= 0 | +25.5, +11.9, +2.0 ps | yes, sign-off | runs/14 (ce8a57d) |
| Clock insertion at SS, late derate | <= 350 ps | 321.8 ps cclk, 332.3 ps pclk, 321.2 ps scan_clk (scripts/clock_report.tcl) | own check, passed | runs/14 (ce8a57d) |
| Clock skew per domain at SS | <= 80 ps | 50.4 ps cclk, 58.1 ps pclk, 50.4 ps scan_clk (scripts/clock_report.tcl) | own check, passed | runs/14 (ce8a57d) |
| Port register skew | 5% of the period | 20.9 ps pclk at SS, against 64 ps | yes, sign-off | runs/14 (ce8a57d) |
| Clock pin slew at TT | <= 60 ps | 25.2 ps | yes, sign-off | runs/14 (ce8a57d) |
| Slew and capacitance at every pin | <= 0.32 ns, Liberty | worst 0.3171 ns at SS, 0 pins over | yes, sign-off | runs/14 (ce8a57d) |
| Static IR drop per rail | <= 3% | 2.73% VDD (19.1 mV), 1.92% VSS (13.5 mV), estimates (typical-only register files) | yes, sign-off | runs/14 (ce8a57d) |
| Router and DRC markers | none | 0 router, 0 judged deck markers (45 of 225 windows) | yes, sign-off | runs/14 (ce8a57d) |
| LVS, equivalence, RTL match, gate-level bench | pass | pass | yes, sign-off | runs/14 (ce8a57d) |
| SLVT share of cells | <= 28% | 12.98% of 52,205 cells (scripts/vt_share.tcl) | own check, passed | runs/14 (ce8a57d) |
| Starting utilization | 53% | 53.45% at floorplan, 62.44% in the final layout | own check, passed | runs/14 (ce8a57d) |
| Outline | die area <= 20,155 um2, aspect <= 1.2 | die 141.912 x 142.020 um (20,154 um2), core 137.592 x 137.700 um | yes, sign-off goal | runs/14 (ce8a57d) |
| Size | about 50,000 placed cells | 50,747 cells at placement, 52,205 in the final layout (46,010 without buffers and ties) | yes, sign-off size | runs/14 (ce8a57d) |
| Update rate, spread traffic | >= 4.0 per cclk cycle | 4.00 | yes, sign-off bench | runs/14 (ce8a57d) |
| Firing rate, four-port masks | >= 1.0 per pclk cycle | 1.00 | yes, sign-off bench | runs/14 (ce8a57d) |
| Completion to firing, no contention | <= 11 cclk cycles | 11 | yes, sign-off bench | runs/14 (ce8a57d) |
| Coverage, lines and branches | >= 90% | 100% and 100% | yes, sign-off | runs/14 (ce8a57d) |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | yes, sign-off | runs/14 (ce8a57d) |
| Power on the workload | none set by the specification | 86.8 mW, of which 62.8 mW the register files (an estimate) and 8.8 mW the clock | yes, sign-off | runs/14 (ce8a57d) |
| Controller simulation, RTL | exact pulse pairs, no pulse under 45% | pass (scripts/occ_sim, RTL with kit-cell models) | own check, passed | runs/14 (ce8a57d) |
| Controller simulation, laid-out controllers | exact pulse pairs, no pulse under 45% | pass at SS and FF, shortest pulse 465.4 ps cclk and 634.6 ps pclk (scripts/occ_layout, final netlist and SDF) | own check, passed | runs/14 (ce8a57d) |
| Scan flush of every chain | pass | pass, 8 chains traced and shifted on the final netlist (scripts/scan_flush) | own check, passed | runs/14 (ce8a57d) |
| Four-state reset | no unknown control output | pass on the RTL (scripts/four_state) | own check, passed | runs/14 (ce8a57d) |
| Hand-off views | written and read back | 13 views, VIEWS PASS (scripts/check_views) | own check, passed | runs/14 (ce8a57d) |

## Status

Closed: every check of the sign-off command passes on the ECO layout of
release 1.2 and on the layout of release 1.1, both in `make signoff` of
commit 970ef8f (runs/16_release_1.2_run.rst), and every goal of both
configurations is met. The ECO layout's hand-off views (VIEWS PASS), the project's own checks and every fault case, the patch proof's among them, passed in the same run. The figures that rest on the register
file's typical-only model (its power, the IR drop and the timing of paths
that touch it) are estimates. The tables above are release 1.1's; release
1.2's figures are in its notes and run record, and its targets are the
ECO's goals (cells moved 0, added at most 400, removed at most 200, nets
rerouted at most 2,000, cell area at most 9,600 um2, power at most 87.7
mW: 0, 266, 161, 785, 9,513.1 um2, 86.80 mW).

Open from release 1.2, and left as they are:

- The ECO's route costs over an hour however few nets change, because the
  router's incremental mode visits the whole die in its first two passes
  (77.6 minutes here, with the 1.1 sign-off sharing the machine).
- The ECO stage's second round (repair and route again when the extracted
  route is under zero) has not run on any layout.
- The copy of a start driver for new loads rests on the two nets of this
  patch; start nets with one new load are left to sign-off's electrical
  check, which passed.
- The ECO stage's incremental global routes write congestion reports
  under garbage names into the working folder, although every call names
  its report; they are not part of the results and are deleted by hand.
- A `make signoff` of the ECO from an empty build folder was not run; the
  1.1 stages came from release 1.1's empty-folder build by content stamp.

Open from release 1.1, and left as they are:

- The hold margin after the global route (2 ps) is below the gap measured
  on this layout from the global route to extraction (4.55 ps at the 99th
  percentile). The ECO closed the one endpoint left under zero; hold at FF
  is +2.0 ps (Niwot-TOC specification, section Hold margins).
- 123 of the 128 hold buffers are on functional paths, most at the first
  stages of synchronizers, and were not examined one by one.
- The detailed route took 1 hour 57 minutes and the ECO's route of four
  nets about an hour; the cause was not examined.
- flow/ was not given the style pass or the folding of repeated steps that
  `duplicates` found (log figures in grt, drt and eco, the layout picture in
  place and final), so that the scripts stay those that made the figures
  above.
- Three earlier runs of this work were stopped before the run of record,
  each for a flow fault that a later commit fixed
  (runs/14_release_1.1_run.rst).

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
| `scripts/` | the project's own checks (floorplan, clock tree, Vt share, controller, laid-out controller, scan and four-state simulations, hand-off views), the grid's drop estimate, the report of scan hops and hold buffers by hop class (scan_hops.tcl), and the ECO's netlist patch (eco_patch.py), copy's design.json (eco_design.py) and picture (eco_picture.tcl) |
| `eco/read_clear/` | the patches of release 1.2's read and clear to the RTL, the model and the testbench, applied to a copy under build/ |
| `signoff/` | the sign-off configurations (release 1.1's layout and the read and clear ECO), the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes and release notes |
| `runs/` | the run table, a record of each run that decided something, and the sign-off figures (`runs/signoff.csv`, written by `signoff run --record`) |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and GNU
make, patch, ABC (`yosys-abc`, for the proof of the ECO's netlist patch) and
NumPy, and the ASAP7 kit and platform under `$FLOW_HOME/platforms/asap7`.
`make model` also needs rumur (Debian package `rumur`).

## Commands

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,coverage,mutants` of `signoff/niwot_toc.toml`, and of `signoff/niwot_toc_read_clear.toml` on the patched copy |
| `make ci-flow` | synthesis, floorplan and global placement, with every mode's constraints checked |
| `make place`, `make cts`, `make grt`, `make drt`, `make eco`, `make final` | the flow stage by stage, each from the checkpoint of the one before |
| `make signoff` | every stage to GDS, then the full sign-off run, the hand-off views, the project's own checks and their fault cases of the 1.1 layout, and beside them the read and clear ECO on that layout with the same set of checks |
| `make eco-source`, `make eco-synth`, `make eco-patch`, `make eco-route`, `make eco-final` | the read and clear ECO stage by stage: the patched copy of the sources, its synthesis, the netlist patch proved by ABC, the ECO on 1.1's final database, and its fill, GDS and parasitics |
| `make eco-signoff`, `make eco-views`, `make eco-own-checks`, `make eco-check-faults` | the ECO layout's sign-off run, views, own checks and fault cases |
| `make views` | the hand-off views of the final layout in `build/flow/views`, checked by scripts/check_views |
| `make ir-estimate` | the grid's static drop on the placed database, at the loads of sign-off's analysis |
| `make own-checks`, `make check-faults` | the project's own checks on the final layout, with the scan hop and hold buffer report, and each check on a bad input |
| `make model` | the Murphi models |

CI runs `.ci/run` on every landing: `make test`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
and scan rule check.
