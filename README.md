# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 018](runs/018-layout.png)

**The design is not signed off.** Run 021 builds commit d1bb180 from a
clean checkout with an empty build folder, with the ECO stage in rounds as
the default; when this was written its ECO stage was in its second round
(`runs/021-eco-rounds.rst`). Its routed database read -7.1 ps of setup at
SS on the ECO stage's extraction and its first round -4.3 ps, with hold
passing. That first round's database, finished and signed off in a copy of
the run's build folder, read setup at SS -4.0 ps on 1 of 16,588 endpoints
(`ld1_addr[38]` to `u_load_check1.search_match[13]`), SIGNOFF OPEN with
27 groups passed and slack alone open. The targets table below is still that of
run 018, the last run whose sign-off ended. Release 1.0 (run 017, tag
`v1.0`) remains the last release.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the clock tree | 0 ps | -17.1 ps (TNS -0.10 ns) | 018 |
| Core clock, setup at SS after global route | 0 ps | -8.9 ps (TNS -0.04 ns) | 018 |
| Routing overflow at global route | none | none | 018 |
| Detailed-route violations | none | none, in 21 minutes | 018 |
| Core clock, setup at SS, sign-off | 0 ps | -5.1 ps, 3 of 16,588 endpoints (TNS -0.011 ns) | 018 |
| Hold at FF and TT, sign-off | 0 ps | pass (+3.7 ps) | 018 |
| Clock-pin slew at TT, sign-off | 60 ps | 60.5 ps on 2 pins, missed by 0.5 ps | 018 |
| Port-register skew, sign-off | 62.5 ps at SS | pass (52.1 ps worst) | 018 |
| `clk` skew over the balanced sinks (specification, section 6.4) | 50 ps at SS, 35 ps at FF | 50.9 ps and 29.4 ps, SS missed by 0.9 ps | 018 |
| `clk` mean insertion delay | 300 ps at SS, 180 ps at FF | 267.1 ps and 162.4 ps | 018 |
| Slew at SS, TT and FF, sign-off | 320 ps | 322.3 ps at one pin (SS), missed by 2.3 ps | 018 |
| A buffer at each port, sign-off | every port that switches | pass, inputs and outputs | 018 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 018 |
| Power at the workload (TT) | reported | 39.13 mW (18.25 mW in the macros in the project's own split) | 018 |
| Placed cells | about 50,000 | 44,752 at placement, 50,720 routed (ENTRIES = 30) | 018 |
| Outline | 189.648 x 118.530 um, 22,470 to 22,490 um2 | 189.648 x 118.530 um, 22,479 um2 | 018 |
| Utilization at floorplan | 46% | 45.91% | 018 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 018 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing and finish | 018 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 018 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | 018 |
| Static IR drop | 3% per rail | pass, 1.12% on the worse rail | 018 |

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
tree with its branch balance and sink-slew sweep (specification, section
6.4), routing, the ECO stage in rounds, GDS, the hand-off views, and every
sign-off check but setup slack. Clock-pin slew and slew, open after run
018, passed at run 019's sign-off (48.0 ps at TT; no pin over 320 ps). Open,
each in `signoff/pending` with its figure and cause:

- setup at SS. Attempts so far: the leaf-driver clock tree with useful skew
  (runs 012 to 014, -15.3 ps), ECO sizing after routing (run 016, -24.0 ps
  after its route), hold mending by path at global route (run 017, -25.4
  ps), the branch balance with the forwarding registers clocked late and a
  second setup repair at global route (run 018, -5.1 ps), the guarded ECO
  stage (run 019's routed database, -17.5 to -5.25 ps on sign-off-like STA),
  and the ECO stage in rounds (run 021, -4.0 ps at sign-off after its first
  round; the release run was still going when this was written);
- the load queue's position, in the middle band rather than against the
  south edge (runs 005 and 018).

The ECO stage (`make eco`) is the default of `make finish`, `make signoff`
and `make views` (`ECO=1`). It extracts the routed database in an OpenROAD
process of its own, then runs in rounds (`scripts/eco_rounds.sh`, at most
5), each in a process of its own on the last round's routed database and
parasitics: clock-pin slew and scan-enable nets, slew at 5% margins, setup
by sizing alone (pin swaps leave the swapped nets without extracted
parasitics, run 019's record, section 2), hold mending, legalization, and a
detailed route of the nets that changed. Cells on nets spanning over 40 um
(80 um after the first round) keep their size, since a long net routed again
can come back slower. A round is scored by the worst of setup at SS and hold
at FF and SS on its own extraction; the rounds end at zero, at a round that
does not better the best, or after the fifth, and the best database, the
routed one included, is kept (`build/mdu/reports/eco_rounds.txt`). The SLVT
report runs after it.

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

## Run 018

Run 018 built commit 36999f9 the same way, from a clean checkout with an
empty `build/`, in 1 h 52 min without the ECO stage
(`RELEASE_STAGES` of `scripts/release_run.sh`), and its record is
`runs/018-clock-balance.rst`. Its sign-off at 36999f9 read SIGNOFF FAIL on
clocks and electrical, with slack open; commit 3930d10 added the two new
misses to the pending list, and the same routed database read SIGNOFF
OPEN there, with 24 checks passed and slack, clocks and electrical open. It
is not a release.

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
