# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 017](runs/017-layout.png)

**The design is not signed off.** Release 1.0 (run 017) built commit 8639cc2
from a clean checkout with an empty build folder, and the same routed
database was signed off again at commit 2687917, whose pending list was up
to date. Every check passes but setup slack, which misses by 25.4 ps at SS on
23 of 16,588 endpoints, on the load queue's cycle-2 oldest-younger select,
the load checks' cycle-2 forward selects and two input captures. Hold, slew, clocks, port buffers,
DRC, LVS, equivalence, gate simulation, IR drop and power pass. The final
database is the routed one, since the ECO stage's repairs cost setup.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the clock tree | 0 ps | -4.4 ps (TNS -0.02 ns) | 017 |
| Core clock, setup at SS after global route | 0 ps | -24.5 ps (TNS -0.36 ns) | 017 |
| Routing overflow at global route | none | none | 017 |
| Detailed-route violations | none | none, in 24 minutes | 017 |
| Core clock, setup at SS, sign-off | 0 ps | -25.4 ps, 23 of 16,588 endpoints (TNS -0.18 ns); best run -15.3 ps | 017; 014 |
| Hold at FF and TT, sign-off | 0 ps | pass (+6.2 ps) | 017 |
| Clock-pin slew at TT, sign-off | 60 ps | pass (42.2 ps worst in the clock report) | 017 |
| Port-register skew, sign-off | 62.5 ps at SS | pass (51.1 ps worst) | 017 |
| `clk` skew over the balanced sinks (specification, section 6.4) | 50 ps at SS, 35 ps at FF | 55.3 ps and 36.2 ps, missed by 5.3 and 1.2 ps | 017 |
| `clk` mean insertion delay | 300 ps at SS, 180 ps at FF | 266.6 ps and 162.2 ps | 017 |
| Slew at SS, TT and FF, sign-off | 320 ps | pass, no pin over | 017 |
| A buffer at each port, sign-off | every port that switches | pass, inputs and outputs | 017 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 017 |
| Power at the workload (TT) | reported | 38.71 mW (22.0 mW in the macros, with the limits' top-up) | 017 |
| Placed cells | about 50,000 | 44,752 at placement, 50,437 routed (ENTRIES = 30) | 017 |
| Outline | 189.648 x 118.530 um, 22,470 to 22,490 um2 | 189.648 x 118.530 um, 22,479 um2 | 017 |
| Utilization at floorplan | 46% | 45.91% | 017 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 017 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing, the ECO stage and finish | 017 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 017 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 017 |
| Static IR drop | 3% per rail | pass, 1.12% on the worse rail | 017 |

The one surviving mutant (`rtl/mdu_load_queue.sv:163`, the `take1` select)
changes no output of the block, by the argument in row R23 of the design
review. The command's own proof of it did not finish, so it stands as a
survivor. Power and timing through the SRAMs rest on their typical-only
views and the macro power assumptions, and are estimates.

## Status

Closed: the specification and its review table, the protocol model, the
frozen RTL at full size, the testbench with its reference model and its
bad-input runs, the constraints of both modes, synthesis, floorplan, power
grid, scan, placement with a buffer at every port, the leaf-driver clock
tree (specification, section 6.4), routing, GDS, the hand-off views, and
every sign-off check but setup slack. Open, each in `signoff/pending` with
its figure and cause:

- setup at SS on 23 endpoints (run 017). The worst path ends on an AOI22x1
  that drives a 13 fF wire to its register, and the others run through the
  load checks' forward selects, 22 cells deep with six AND5x1 in a row, all
  LVT. Three attempts have not closed it: the leaf-driver clock tree with
  useful skew (runs 012 to 014, best -15.3 ps), ECO sizing after routing
  (run 016, -24.0 ps after its route) and hold mending by path at global
  route (run 017), which closed hold and slew but not setup;
- the load queue's position, in the middle band rather than against the
  south edge (runs 005 and 017).

The ECO stage (`make eco`) converges. Its GDS failed DRC in run 014 because
the stage extracted parasitics before it wrote its database, and extraction
drops the router's patch shapes. Since run 016 it writes the database first,
and its GDS then passed DRC and LVS on run 014's routed database. Its repairs
took setup there from -15.3 to -24.0 ps, because the nets that they change
lose their extracted parasitics, so `make finish`, `make signoff` and `make
views` take the routed database (`ECO=0`).

The project's own checks stand in where the command measures nothing: the
floorplan and scan check (`make check-floorplan`), the scan shift simulation
(`make scan-sim`), the four-state reset simulation (`make xcheck`), the SLVT
report after each stage, and the clock report after the clock tree, global
route and finish stages (`scripts/clock_report.tcl`). `make signoff` runs the
first four on the final database after the sign-off command. Icarus cannot
compile nine lines of the RTL (a part-select after a variable index into a
packed array), so the reset simulation runs on the RTL as Yosys elaborates
it, and says so.

## Release 1.0

Release 1.0 is commit 8639cc2, tagged `v1.0`. Run 017 built it from a clean
checkout with an empty `build/` by `scripts/release_run.sh`, in 2 h 15 min
on 8 threads (14 for detailed routing and the ECO stage), and its record is
`runs/017-release-1.0.rst`. Its sign-off verdict was SIGNOFF FAIL, on one
item only: a row of its pending list for slew, which nothing failed any
more. Commit 2687917 removed the row, and the same database then read
SIGNOFF OPEN, with 26 checks passed and setup slack open. The release is
not signed off, and `signoff run --release` was not run, since the pending
list is not empty.

## RTL freeze

The RTL was frozen at commit 27b8a26, with `ENTRIES` = 30. After the freeze an
RTL change needs a reason from a report, a review or a failing test. The
frozen netlist has 6,306.5 um2 of standard cells at synthesis (6,868.1 um2 with
scan flip-flops) and 2,849.1 um2 of macros. At 46% utilization this gives a
die of 189.648 x 118.530 um (1.6000:1) around a core of 185.328 x 114.210 um,
which the locked limits hold as a goal and the flow configuration as rows
and sites.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks through sign-off, the flow through placement, early sign-off, the floorplan check, the scan and reset simulations and the project's own checks, in three lanes side by side; ends with `N passed, N failed` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | the flow by stage, each with a checkpoint in `build/mdu/` |
| `make signoff` | the whole flow, `signoff run signoff/mdu.toml`, and the project's own checks on the final database |
| `scripts/release_run.sh COMMIT FOLDER` | a clean checkout of the commit built and signed off in an empty folder, with each stage's wall time |
| `make model` | the Murphi model of the pipeline (outside CI) |
| `make test` | the project's own checks on their bad inputs, and the bench's bad-input runs (`make test-bench-rules`) |
| `make views` | the hand-off views: LEF, SS and FF Liberty, SPEF, netlist, SDC and pin order file, from the final database |
| `make views-compare`, `make power-split` | the timing models against the port budgets and sign-off, and the workload's power by group, after `make signoff` |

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
