# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 013](runs/013-layout.png)

**The design is not signed off.** The layout is routed with no violation and
streamed to GDS (run 013), and `signoff run` on it gave SIGNOFF OPEN, with
every check passing but slack (setup -23.1 ps at SS, hold -13.0 ps at FF),
clocks (clock-pin slew at TT, and the port-register skew of the squash age
registers) and electrical (8 pins over the slew limit, 13 output ports
without a buffer), each on the pending list. The ECO stage that is to repair
them stopped in its detailed route, so the final database is the routed one.
The RTL is frozen.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | WNS no worse than -62 ps | -17.0 ps | 012 |
| Core clock, setup at SS after the clock tree | 0 ps | -11.7 ps (TNS -0.07 ns) | 012 |
| Core clock, setup at SS after global route | 0 ps | -39.5 ps (TNS -1.15 ns) | 012 |
| Hold at FF after global route | 0 ps | -7.4 ps (TNS -0.02 ns) | 012 |
| Routing overflow at global route | none | none (31.3% used) | 012 |
| Detailed-route violations | none | none, in 80 minutes | 013 |
| Core clock, setup at SS, sign-off | 0 ps | -23.1 ps, 36 of 15,821 endpoints (TNS -0.29 ns) | 013 |
| Hold at FF, sign-off | 0 ps | -13.0 ps, 7 endpoints (TNS -0.03 ns); -4.3 ps at TT on 1 | 013 |
| Clock-pin slew at TT, sign-off | 60 ps | 79.5 ps on 84 of 7,708 pins | 013 |
| Skew of the port registers against the mean clock arrival, sign-off | 5% or 30 ps | 63.2 ps against 62.5 ps on 8 squash age registers at SS | 013 |
| Slew at SS and FF, sign-off | 320 ps | 8 pins over at SS (worst 341 ps), 2 at FF (321 ps) | 013 |
| A buffer at each port, sign-off | every port that switches | every input; 13 outputs without | 013 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 013 |
| Power at the workload (TT) | reported | 37.96 mW | 013 |
| Placed cells | about 50,000 | 44,426 before the clock tree, 51,014 after it, 51,585 routed (ENTRIES = 30) | 012 |
| Outline | 1.6:1, wide side horizontal | 189.648 x 118.530 um, 1.6000 | 005, 013 |
| Utilization at floorplan | 46% | 45.91% (46.30% with taps) | 005, 013 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 013 |
| SRAM macros | 8 | 8 (2,849 um2) | 005 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing and finish | 013 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 013 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 013 |
| Static IR drop | 3% per rail (1.5% for the block) | passed at sign-off; 1.11% on VDD and 1.50% on VSS in the flow's own analysis at SS | 013 |

The sign-off figures (run 013) come from `make signoff ECO=0
SIGNOFF_FLAGS=--record` on the routed database of run 013. The one surviving mutant
(`rtl/mdu_load_queue.sv:163`, allocation of the highest free entry with no
load at `ld1_`) changes no output by our reading, because the entry's clock is
gated off in that case, but the command's proof of it did not finish, so it
stands as a survivor.

## Status

Closed: the specification and its review table, the protocol model, the
frozen RTL at full size, the testbench with its reference model and its
bad-input runs, the constraints of both modes, synthesis, floorplan, power
grid, scan, placement with a buffer at every input port, the clock tree,
routing, GDS, and every sign-off check but three. Open, each in
`signoff/pending` with its figure:

- setup at SS on 36 endpoints, worst on the store check's cycle-1 compare
  from `st_addr` and on its oldest-younger select, and hold at FF on seven
  scan paths into the load queue whose driver net the hold guard keeps
  (run 013);
- clock-pin slew at TT at gated store address entries, and the port-register
  skew of the squash age registers, which the clock tree stage clocks early
  for the allocation paths and which lie 0.7 ps past the limit (run 013);
- 8 pins over the slew limit at SS, 2 at FF, and 13 output ports whose
  driver also feeds logic, since the flow buffers input ports only (run 013);
- the load queue's position, in the middle band rather than against the south
  edge (run 005);
- the ECO stage (`make eco`) ran once and its detailed route diverged, with
  over a million markers at 70% of its first pass, because extraction in the
  same process had changed the routed wires; with the extraction apart, the
  route stops with DRT-1231 on untouched nets (run 013), so the final
  database is finished from the routed one with `ECO=0`, which is now the
  default of `make finish`, `make signoff` and `make views`;
- the hand-off views (LEF, SS and FF Liberty and SPEF, netlist, SDC and pin
  order) were built by `make views ECO=0` from that database in run 013, and
  carry its misses.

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
| `make ci` | the test command: function checks through sign-off, the flow through placement, early sign-off, the floorplan check, the scan and reset simulations and the project's own checks; ends with `N passed, N failed`. Synthesis and placement took 8 minutes in run 012 and the bench's bad-input runs take about 4, so CI runs near or over the 20 minutes aimed at |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow by stage, each with a checkpoint in `build/mdu/` |
| `make signoff` | the whole flow, `signoff run signoff/mdu.toml`, and the project's own checks on the final database |
| `make model` | the Murphi model of the pipeline (outside CI) |
| `make test` | the project's own checks on their bad inputs, and the bench's bad-input runs (`make test-bench-rules`) |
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
