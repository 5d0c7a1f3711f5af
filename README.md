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

**The design is not signed off.** The layout is routed with no violation and
streamed to GDS (run 010), and `signoff run` on it gave SIGNOFF OPEN, with
every check passing but slack (setup -49.3 ps at SS, hold -18.0 ps at FF), clock-pin slew and
port buffering, each on the pending list (run 011). The ECO stage that is to
repair them has not yet run. The RTL is frozen.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | WNS no worse than -62 ps | -2.5 ps | 005, rebuilt in 008 |
| Core clock, setup at SS after global route | 0 ps | -57.9 ps (TNS -4.89 ns) | 010 |
| Hold at FF after global route | 0 ps | -17.7 ps (TNS -0.07 ns) | 010 |
| Routing overflow at global route | none | none (31.4% used) | 010 |
| Detailed-route violations | none | none | 010 |
| Core clock, setup at SS, sign-off | 0 ps | -49.3 ps, 132 of 15,821 endpoints (TNS -2.14 ns) | 011 |
| Hold at FF, sign-off | 0 ps | -18.0 ps, 9 endpoints (TNS -0.07 ns) | 011 |
| Clock-pin slew at TT, sign-off | 60 ps | 93.2 ps on 61 of 7,708 pins | 011 |
| Slew at SS and port buffers, sign-off | 320 ps, a buffer at each port | 121 pins over (worst 416 ps), 157 ports unbuffered | 011 |
| Skew of the port registers against the mean clock arrival, sign-off | 5% or 30 ps | met | 011 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 011 |
| Power at the workload (TT) | reported | 37.72 mW | 011 |
| Placed cells | about 50,000 | 43,583 before the clock tree, 50,198 after it, 50,954 routed (ENTRIES = 30) | 005, 009, 010 |
| Outline | 1.6:1, wide side horizontal | 189.648 x 118.530 um, 1.6000 | 005 |
| Utilization at floorplan | 46% | 45.91% (46.30% with taps) | 005 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 005 |
| SRAM macros | 8 | 8 (2,849 um2) | 005 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing and finish | 010 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 011 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 011 |
| Static IR drop | 3% per rail (1.5% for the block) | passed at sign-off; 1.08% on VDD and 1.42% on VSS in the flow's own analysis at SS | 011, 010 |

The sign-off figures (run 011) come from `make signoff ECO=0
SIGNOFF_FLAGS=--record` on the routed database of run 010. The one surviving mutant
(`rtl/mdu_load_queue.sv:163`, allocation of the highest free entry with no
load at `ld1_`) changes no output by our reading, because the entry's clock is
gated off in that case, but the command's proof of it did not finish, so it
stands as a survivor.

## Status

Closed: the specification and its review table, the protocol model, the
frozen RTL at full size, the testbench with its reference model, the
constraints of both modes, synthesis, floorplan, power grid, scan, placement,
the clock tree, routing, GDS, and every sign-off check but three. Open, each
in `signoff/pending` with its figure:

- setup at SS, worst on the load check's partial-result path and on the load
  queue's allocation path (commit age compare, prefix OR over 30 entries,
  66-bit select), and hold at FF on nine port-capture registers (run 011);
- clock-pin slew at gated store address entries, slew at SS on 121 pins, and
  157 input ports with no buffer (run 011);
- the load queue's position, in the middle band rather than against the south
  edge (run 005);
- the ECO stage (`make eco`), written for these misses, has not yet run on a
  routed database, so the signed-off database was finished with `ECO=0`;
- the hand-off views (`make views`) have not been built.

The project's own checks stand in where the command measures nothing: the
floorplan and scan check (`make check-floorplan`), the scan shift simulation
(`make scan-sim`), the four-state reset simulation (`make xcheck`) and the
SLVT report after each stage. `make signoff` runs them on the final database
after the sign-off command. Icarus cannot compile nine lines of the RTL (a
part-select after a variable index into a packed array), so the reset
simulation runs on the RTL as Yosys elaborates it, and says so.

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
