# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 021](runs/021-layout.png)

**SIGNOFF PASS at commit 0f7e504, on run 021's database; the current tree
is not signed off (run 022, below).** Run 021 built
commit d1bb180 from a clean checkout with an empty build folder, with every
stage of `scripts/release_run.sh` and the ECO stage in rounds as the default
(`runs/021-eco-rounds.rst`). Its ECO stage took setup at SS from -7.1 ps on
the routed database to +9.2 ps in two rounds. Its own sign-off, at
d1bb180, read SIGNOFF FAIL on one item alone: the pending row for setup
slack, under which nothing failed any more. Commit 0f7e504 removed that row
and changes no input of the flow; `make signoff` of 0f7e504 on a copy of
run 021's build folder, where make rebuilt nothing, read SIGNOFF PASS with
the scan shift simulation, the reset X-check, the floorplan check and the
SLVT reports passing. Commit aa2b4ed, which adds run 021's records and
its `runs/signoff.csv`, read SIGNOFF PASS the same way, with 28 groups
passed, the record group's comparison among them. A `make signoff` of
either commit from an empty build folder has not been run. The load queue's position stays on the pending
list of the project's floorplan check. Release 1.0 (run 017, tag `v1.0`)
remains the last tagged release. `signoff run --release` of aa2b4ed on
run 021's database read SIGNOFF PASS as well (`runs/021-eco-rounds.rst`,
section 3).

**Run 022, a clean build of e4e693d from an empty build folder, read
SIGNOFF FAIL** (`runs/022-release-from-empty.rst`): setup at SS -7.6 ps on
6 endpoints and one DRC marker (V1.S.2). The flow repeats run 021 exactly
only up to the clock tree stage's hold guard, so its route differed, and
its ECO stage ended after a first round that gained nothing, before the
wider size guard that closed run 021. Commit 4781a91 lets round 2 run in
that case; on a copy of run 022's build folder, where make rebuilt the ECO
stage and all after it, its sign-off read SIGNOFF FAIL on that DRC marker
alone, with setup +6.9 ps at SS and hold +4.9 ps at FF passing. The
marker lies on wires that no ECO round routes again; a scripted ECO step
on sign-off's DRC markers is the next change. Commits 77b8550 (the ECO
rounds stop at 5 ps) and 7c9e4b6 (the hold guard orders its nets by name)
follow from run 022 and have not been run through routing.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.
Sign-off figures of run 021 are those of its database at commit 0f7e504.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the clock tree | 0 ps | -20.9 ps (TNS -0.13 ns) | 021 |
| Core clock, setup at SS after global route | 0 ps | -2.6 ps (TNS -0.006 ns) | 021 |
| Routing overflow at global route | none | none | 021 |
| Detailed-route violations | none | none, in 60 minutes | 021 |
| Core clock, setup at SS, ECO stage (own extraction) | 0 ps | -7.1 ps routed, -4.3 ps after round 1, +9.2 ps after round 2 | 021 |
| Core clock, setup at SS, sign-off | 0 ps | pass, +7.6 ps (+168.8 ps at TT, +245.2 ps at FF) | 021 |
| Hold at SS, TT and FF, sign-off | 0 ps | pass, +5.6 ps at FF, +8.4 ps at TT, +6.4 ps at SS | 021 |
| Clock-pin slew at TT, sign-off | 60 ps | pass, 45.6 ps worst | 021 |
| Port-register skew, sign-off | 62.5 ps at SS | pass, 53.0 ps worst | 021 |
| `clk` skew over the balanced sinks (specification, section 6.4) | 50 ps at SS, 35 ps at FF | 53.4 ps and 34.4 ps after finish (own clock report), SS over by 3.4 ps | 021 |
| `clk` mean insertion delay | 300 ps at SS, 180 ps at FF | 268.2 ps and 163.2 ps | 021 |
| Slew and capacitance at SS, TT and FF, sign-off | 320 ps | pass, no pin over | 021 |
| A buffer at each port, sign-off | every port that switches | pass, inputs and outputs | 021 |
| DRC, LVS, routing, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass | 021 |
| Power at the workload (TT) | reported | 39.13 mW at sign-off, 22.0 mW of it in the macros (design review R10: about 22 mW) | 021 |
| Placed cells | about 50,000 | 44,752 at placement, 50,758 after the ECO stage (ENTRIES = 30) | 021 |
| Outline | 189.648 x 118.530 um, 22,470 to 22,490 um2 | 189.648 x 118.530 um, 22,479 um2 | 021 |
| Utilization at floorplan | 46% | 45.91% | 021 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 021 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing, the ECO stage and finish | 021 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Coverage, lines and branches | 90% | 100% and 100% | 021 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 (96.7%), control mutants 100% | 021 |
| Static IR drop | 3% per rail | pass, 1.12% on the worse rail | 021 |
| CI time (`.ci/run`, clean checkout) | under 20 minutes | 18.6 minutes at d1bb180, beside a route at 14 threads | 021 record |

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
sign-off check (SIGNOFF PASS, run 021 at commit 0f7e504). Setup at SS
closed after these attempts: the leaf-driver clock tree
with useful skew (runs 012 to 014, -15.3 ps), ECO sizing after routing (run
016, -24.0 ps after its route), hold mending by path at global route (run
017, -25.4 ps), the branch balance with a second setup repair at global
route (run 018, -5.1 ps), the guarded ECO stage (run 019's routed database,
-17.5 to -5.25 ps on sign-off-like STA), and the ECO stage in rounds (run
021: -4.0 ps at sign-off after round 1, +7.6 ps after round 2).

Open or unmet:

- the load queue's position, in the middle band rather than against the
  south edge, on the pending list of the project's floorplan check (runs
  005 and 018; run 021 reads its registers at 0.38, 0.48 of the core);
- the `clk` skew over the balanced sinks at SS, 53.4 ps after finish
  against the specification's aim of 50 ps (section 6.4), from 44.5 ps at
  global route; routing the clock is not in the balance's view. It is not
  a sign-off limit, and it is not on the pending list;
- a `make signoff` from an empty build folder that ends SIGNOFF PASS: run
  021 built d1bb180 from empty and passed at 0f7e504, which changes only the
  pending list and the records; run 022 built e4e693d from empty and
  failed (setup -7.6 ps, one DRC marker), and 4781a91 on its routed
  database failed on the DRC marker alone;
- a run of the flow repeats exactly only up to the clock tree stage's
  hold guard, which orders its nets by the timer's object handles (run
  022's record, section 1).

The ECO stage (`make eco`) is the default of `make finish`, `make signoff`
and `make views` (`ECO=1`). It extracts the routed database in an OpenROAD
process of its own, then runs in rounds (`scripts/eco_rounds.sh`, at most
5), each in a process of its own on the best routed database so far and
its parasitics: clock-pin slew and scan-enable nets, slew at 5% margins, setup
by sizing alone (pin swaps leave the swapped nets without extracted
parasitics, run 019's record, section 2), hold mending, legalization, and a
detailed route of the nets that changed. Cells on nets spanning over 40 um
(80 um after the first round) keep their size, since a long net routed again
can come back slower. A round is scored by the worst of setup at SS and hold
at FF and SS on its own extraction; the rounds end at a score of 5 ps
(`ECO_TARGET_PS`: sign-off read up to 4.5 ps below the stage's extraction
in run 022), at a round after the first that does not better the best, or
after the fifth, and the
best database, the routed one included, is kept (`build/mdu/reports/eco_rounds.txt`). The SLVT
report runs after it. In run 021 each round took about an hour, most of it
the detailed route, whose first pass works over the whole die even for a
few hundred changed nets.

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

## Run 021

Run 021 built commit d1bb180 from a clean checkout with an empty `build/`
by `scripts/release_run.sh`, every stage included, in 6 h 31 min on 8
threads (14 for detailed routing and the ECO stage), with CI runs sharing
the cores during placement and the clock tree stage; its record is
`runs/021-eco-rounds.rst`. Its sign-off at d1bb180 read SIGNOFF FAIL on the
pending row for setup slack alone, under which nothing failed; at commit
0f7e504, without that row, the same database read SIGNOFF PASS. Runs 018
and 019 are recorded in `runs/018-clock-balance.rst` and
`runs/019-eco-parasitics.rst`.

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
