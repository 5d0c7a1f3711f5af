# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 010](runs/010-layout.png)

**The design is not signed off.** The layout is routed with no
violation (run 010) and the flow now reaches the GDS, but setup at SS still
misses on the load queue's allocation path (-57.9 ps at global route), and a
full `make signoff` on the routed database had not finished when this was
written. The RTL is frozen.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | WNS no worse than -62 ps | -2.5 ps | 005, rebuilt in 008 |
| Core clock, setup at SS after global route | 0 ps | -57.9 ps (TNS -4.89 ns) | 010 |
| Hold at FF after global route | 0 ps | -17.7 ps (TNS -0.07 ns) | 010 |
| Routing overflow at global route | none | none (31.4% used) | 010 |
| Detailed-route violations | none | none | 010 |
| Core clock, setup at SS after routing, the flow's own extraction | 0 ps | -49.3 ps (TNS -2.13 ns) | 010 |
| Hold at FF after routing, the flow's own extraction | 0 ps | -19.1 ps (TNS -0.07 ns) | 010 |
| Placed cells | about 50,000 | 43,583 before the clock tree, 50,198 after it, 50,954 routed (ENTRIES = 30) | 005, 009, 010 |
| Outline | 1.6:1, wide side horizontal | 189.648 x 118.530 um, 1.6000 | 005 |
| Utilization at floorplan | 46% | 45.91% (46.30% with taps) | 005 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 005 |
| SRAM macros | 8 | 8 (2,849 um2) | 005 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree and routing | 010 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off function run |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off function run |
| Equivalence, RTL to netlist and netlist to netlist; gate simulation; structure; crossings | pass | pass on the global-route database of run 010 | 010 |
| Static IR drop, the flow's own analysis at SS | 3% per rail (1.5% for the block) | 1.08% on VDD, 1.42% on VSS | 010 |

The function figures come from `signoff run signoff/mdu.toml --only
lock,design,bench,coverage,mutants` on the frozen RTL and bench, which gave
SIGNOFF PARTIAL with every run check passing. The one surviving mutant
(`rtl/mdu_load_queue.sv:163`, allocation of the highest free entry with no
load at `ld1_`) changes no output by our reading, because the entry's clock is
gated off in that case, but the command's proof of it did not finish, so it
stands as a survivor. The logic figures of run 010 come from `signoff run
--only gatesim,equiv,rtl,structure,crossings` on the global-route database
with the finish stage's net renaming applied.

## Status

The layout is routed with no
violation (run 010) and the flow now reaches the GDS, but setup at SS still
misses on the load queue's allocation path (-57.9 ps at global route), and a
full `make signoff` on the routed database had not finished when this was
written. The RTL is frozen.LIST

## RTL freeze

The RTL was frozen at commit 27b8a26, with `ENTRIES` = 30. After the freeze an
RTL change needs a reason from a report, a review or a failing test. The
frozen netlist has 6,306.5 um2 of standard cells at synthesis (6,868.1 um2 with
scan flip-flops) and 2,849.1 um2 of macros. At 46% utilization this gives a
die of 189.648 x 118.530 um (1.6000:1) around a core of 185.328 x 114.210 um,
which `signoff/mdu.toml` holds as goals.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks through sign-off, the flow through placement, early sign-off, the floorplan check, the scan and reset simulations and the project's own checks; ends with `N passed, N failed`. Synthesis and placement alone take 13 minutes (the rebuild of run 008), so CI runs near or over the 20 minutes aimed at |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow by stage, each with a checkpoint in `build/mdu/` |
| `make signoff` | the whole flow, `signoff run signoff/mdu.toml`, and the project's own checks on the final database |
| `make model` | the Murphi model of the pipeline (outside CI) |
| `make test` | the project's own checks on their bad inputs |
| `make views` | the hand-off views: LEF, SS and FF Liberty, SPEF, netlist, SDC and pin order file, from the final database |

Stages before detailed routing run on 8 threads, and detailed routing and the
ECO on 14. `build/` is best a link to a folder outside the checkout. Stages
rerun when the content of their inputs changes.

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
