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
| 1.1 | @@RELEASE_COMMIT@@ | `make signoff` of ce8a57d from an empty build folder (runs/14_release_1.1_run.rst) | @@VERDICT_SHORT@@ |
| 1.0 | 43cc874 | `make signoff` of 3e4a1ec (runs/12_closure_run.rst) | SIGNOFF PASS |

Release 1.1 is commit @@RELEASE_COMMIT@@, with its release notes in
doc/release_1.1.rst. It lays out the RTL, outline and testbench of 1.0 again,
with the scan chains stitched along the clock tree and hold margins taken
from measurement, and takes back the area and power of about 13,000 hold
buffers. The commits from ce8a57d to the release change only documents and
run records. Release 1.0 is rebuilt by checking out its commit, 43cc874, and
running `make signoff` in an empty build folder; its notes are
doc/release_1.0.rst.

## Targets of release 1.1

These are the goals of the release against the 1.0 layout. Cell area and
power are also goals of the sign-off configuration (signoff/niwot_toc.toml).

| Figure | Release 1.0 (3e4a1ec) | Goal | Release 1.1 (ce8a57d) | Met |
|---|---|---|---|---|
@@TARGETS@@

## Targets and results

@@RESULTS_INTRO@@

| Target (specification) | Limit | Measured | Signed off | Run |
|---|---|---|---|---|
@@RESULTS@@

## Status

@@STATUS@@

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
| `scripts/` | the project's own checks (floorplan, clock tree, Vt share, controller, laid-out controller, scan and four-state simulations, hand-off views), the grid's drop estimate and the report of scan hops and hold buffers by hop class (scan_hops.tcl) |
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
| `make own-checks`, `make check-faults` | the project's own checks on the final layout, with the scan hop and hold buffer report, and each check on a bad input |
| `make model` | the Murphi models |

CI runs `.ci/run` on every landing: `make test`, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
and scan rule check.
