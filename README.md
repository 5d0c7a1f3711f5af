# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 014](runs/014-layout.png)

**The design is not signed off.** Run 014 was built from an empty build
folder by `make cts grt` and `make signoff ECO=0 SIGNOFF_FLAGS=--record`,
while the flow was being committed. Sign-off ran on commit d74cff9, and every
stage's input stamp equals that commit's files, which a later `make finish`
with nothing to rebuild showed. Its layout is routed with no violation, and
`signoff run` gave SIGNOFF OPEN with 26 checks passed. Every check passes but two groups on the
pending list: slack (setup -15.3 ps at SS on 15 endpoints, hold -7.4 ps at
FF on one port capture) and electrical (828 scan-enable pins over the slew
limit, most at the clock gate clones of the new clock tree). The ECO stage
that repairs both converges, but its GDS fails DRC and LVS at the via stacks
that its router writes, so the final database is the routed one. Release 1.0
has not been made.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the clock tree | 0 ps | -4.4 ps (TNS -0.02 ns) | 014 |
| Core clock, setup at SS after global route | 0 ps | -24.8 ps (TNS -0.23 ns) | 014 |
| Routing overflow at global route | none | none | 014 |
| Detailed-route violations | none | none, in 35 minutes | 014 |
| Core clock, setup at SS, sign-off | 0 ps | -15.3 ps, 15 of 16,588 endpoints (TNS -0.11 ns) | 014 |
| Hold at FF and TT, sign-off | 0 ps | -7.4 ps at FF and -1.4 ps at TT, one endpoint | 014 |
| Clock-pin slew at TT, sign-off | 60 ps | pass (43.0 ps worst in the clock report) | 014 |
| Port-register skew, sign-off | 62.5 ps at SS | pass (51.4 ps worst) | 014 |
| `clk` skew over the balanced sinks (specification, section 6.4) | 50 ps at SS, 35 ps at FF | 54.3 ps and 35.9 ps, missed by 4.3 and 0.9 ps | 014 |
| `clk` mean insertion delay | 300 ps at SS, 180 ps at FF | 267.3 ps and 162.8 ps | 014 |
| Slew at SS, TT and FF, sign-off | 320 ps | 828 pins over at SS, all scan-enable, worst 847 ps | 014 |
| A buffer at each port, sign-off | every port that switches | pass, inputs and outputs | 014 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 014 |
| Power at the workload (TT) | reported | 38.68 mW (22.0 mW in the macros, with the limits' top-up) | 014 |
| Placed cells | about 50,000 | 44,752 at placement, 48,047 after the clock tree, 50,438 routed (ENTRIES = 30) | 014 |
| Outline | 189.648 x 118.530 um, 22,470 to 22,490 um2 | 189.648 x 118.530 um, 22,479 um2 | 014 |
| Utilization at floorplan | 46% | 45.91% | 014 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 014 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing and finish | 014 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 014 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 014 |
| Static IR drop | 3% per rail | pass; 1.12% on VDD and 0.72% on VSS at sign-off | 014 |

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
every sign-off check but slack and electrical. Open, each in
`signoff/pending` with its figure and cause:

- setup at SS on 15 endpoints, worst on the load check's cycle-2 forward
  select, and hold on one load port capture into the load queue whose setup
  slack leaves no room for a hold buffer (run 014);
- slew on the scan-enable nets, which the clock gate clones joined after
  placement had built them, and which the stages after the clock tree
  repaired with `scan_en` held at 0 (run 014); global route now repairs them
  with `scan_en` free, which left no SE pin over the limit in a trial that
  was not routed and that lost hold on port captures (run 015);
- the load queue's position, in the middle band rather than against the
  south edge (runs 005 and 014).

The ECO stage (`make eco`) now converges: its detailed route needed one round
with no DRT-1231 and no violation, once the scan-enable nets are routed again
whole. Its repairs did not yet serve (setup read -42.2 ps after it), and its
GDS failed DRC and LVS at the via stacks that its router writes, so `make
finish`, `make signoff` and `make views` take the routed database (`ECO=0`).
Run 014's record gives the details and the next steps.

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

Release 1.0 has not been made. It needs a `make signoff` from a clean
checkout with an empty `build/`, about three hours at the pinned thread
counts, and a design that passes. Neither was possible in the time of run
014, so no commit is tagged `v1.0`.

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
