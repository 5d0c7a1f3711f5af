# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Placed layout, run 005](runs/005-placement.png)

**The design is not signed off.** It has reached placement; the clock tree,
routing, GDS and a full `signoff run` are open.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | WNS no worse than -62 ps | -2.5 ps | 005 |
| Core clock, setup at SS after routing | 0 ps | not run | |
| Hold at FF | 0 ps | not run | |
| Placed cells | about 50,000 | 43,583 before the clock tree (ENTRIES = 30) | 005 |
| Outline | 1.6:1, wide side horizontal | 189.648 x 118.530 um, 1.6000 | 005 |
| Utilization at floorplan | 46% | 45.91% (46.30% with taps) | 005 |
| SRAM macros | 8 | 8 (2,849 um2) | 005 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis and placement | 005 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Static IR drop | 3% per rail (1.5% for the block) | not run | |
| Coverage, lines and branches | 90% | 99.0% and 98.9% | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | signoff mutants |

## Status

Closed: the specification and its review table, the protocol model, the RTL at
full size, the testbench with its reference model, the constraints of both
modes, synthesis, floorplan, power grid, scan and placement. Open: the
placement timing target, the clock tree, routing, GDS, the hand-off views and
the sign-off run. Open items stand in `signoff/pending` and `tb/pending` with
their figures.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks through sign-off, the flow through placement, early sign-off, the floorplan check and the project's own checks; ends with `N passed, N failed` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow by stage, each with a checkpoint in `build/mdu/` |
| `make signoff` | the whole flow and `signoff run signoff/mdu.toml` |
| `make model` | the Murphi model of the pipeline (outside CI) |
| `make test` | the project's own checks on their bad inputs |

`build/` is best a link to a folder outside the checkout. Stages rerun when the
content of their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi model of the pipeline |
| `constraints/` | SDC by mode and the pin order file |
| `flow/` | the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and CI |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, interface, design review, integration notes and protocol model |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | test inputs that the project writes |
