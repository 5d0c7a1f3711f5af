# Norite-MDU

Norite-MDU is the memory disambiguation unit of a slice-out-of-order mobile
CPU core. It checks two loads a cycle against older stores and forwards their
bytes, flushes the bypass stream from a load that ran ahead of an older
overlapping store, predicts such dependences at dispatch with a store-set
table, and drains committed stores to the L1D write buffer. The block is built
on ASAP7 with RVT and LVT cells only, at an 800 MHz core clock, with about
50,000 placed cells and 8 SRAM macros, and is hardened once and placed eight
times in the SoC.

![Routed layout before fill, run 024 with its DRC ECO](runs/024-layout.png)

**SIGNOFF PASS at commit 1149f3f, on run 024's build after a scripted
metal-only ECO (run 024b); a `make signoff` of the tree from an empty build
folder ends SIGNOFF FAIL on one routing marker (run 024).** Run 024 built
commit 5ee2adf from a clean checkout with an empty build folder through
`make signoff` (`runs/024-release-from-empty.rst`): every group passed but
routing, which found one corner-spacing marker on M2 of one scan-enable
net, where the flow's detailed router had reported no violation; setup
read +1.2 ps at SS and hold +5.7 ps at FF. The ECO `flow/drc_eco.tcl`,
which stays outside the flow's stages and CI, reroutes the nets that
sign-off's routing markers name on the ECO stage's database, with the
marker's layer kept clear around its point. Run by hand at commit 1149f3f
on a copy of run 024's build folder, with the commands at the head of the
script, and followed by `make signoff FINISH_FROM=5_4_drc_eco`, it gave
SIGNOFF PASS, with 27 groups passed (setup +1.1 ps at SS, hold +5.5 ps at
FF) and the project's own checks passing; `signoff run --release` of that
tree with its recorded figures (`runs/signoff.csv`) read SIGNOFF PASS with
28 groups passed, the record comparison among them. `make signoff
FINISH_FROM=5_4_drc_eco` of commit 1901336, which adds run 024's records,
on the same build folder, where make rebuilt nothing, read SIGNOFF PASS
with 28 groups passed and the project's own checks passing.
A `make signoff` of commit f85855b from a clean checkout on two other
machines read SIGNOFF FAIL on setup at SS alone, -1.9 ps at
`u_load_queue.oldest_entry[1]` (1 of 16,588 endpoints), where this
machine's build of the same commit (run 025) repeated run 024 through
detailed routing. The ECO stage now gives such registers a later clock
when their outputs and data inputs have slack to spare (capture skew,
below). Run 025b ran the ECO stage and the later stages of commit 849fc2b
on run 025's routed database: it chose `oldest_entry[1]` alone, and
sign-off read setup +1.2 ps at SS, hold +5.9 ps at FF and run 024's
routing marker again, so SIGNOFF FAIL on routing
(`runs/025-capture-skew.rst`). Whether the change clears the other
machines' miss was not measured.
Release 1.0 (run 017, tag `v1.0`) remains the last tagged release.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.
Run 024 is the build of commit 5ee2adf from empty; run 024b is the same
build after `flow/drc_eco.tcl` at commit a53f778 rerouted the net of its
one routing marker, with finish, views and sign-off run again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after the clock tree | 0 ps | -20.9 ps (TNS -0.13 ns) | 024 |
| Core clock, setup at SS after global route | 0 ps | -10.2 ps (TNS -0.054 ns) | 024 |
| Routing overflow at global route | none | none | 024 |
| Detailed-route violations | none | none, in 22 minutes | 024 |
| Core clock, setup at SS, ECO stage (own extraction) | 0 ps | -6.2 ps routed, -2.3 ps after round 1, +1.2 ps after round 2 | 024 |
| Core clock, setup at SS, sign-off | 0 ps | pass, +1.2 ps (+165.5 ps at TT, +247.2 ps at FF) | 024 |
| Hold at SS, TT and FF, sign-off | 0 ps | pass, +5.7 ps at FF, +9.8 ps at TT, +8.8 ps at SS | 024 |
| Clock-pin slew at TT, sign-off | 60 ps | pass, 45.9 ps worst | 024 |
| Port-register skew, sign-off | 62.5 ps at SS | pass, 52.9 ps worst | 024 |
| `clk` skew over the balanced sinks (specification, section 6.4) | 50 ps at SS, 35 ps at FF | 51.7 ps and 33.5 ps after finish (own clock report), SS over by 1.7 ps | 024 |
| `clk` mean insertion delay | 300 ps at SS, 180 ps at FF | 268.2 ps and 163.2 ps | 024 |
| Slew and capacitance at SS, TT and FF, sign-off | 320 ps | pass, no pin over | 024 |
| A buffer at each port, sign-off | every port that switches | pass, inputs and outputs | 024 |
| Routing, sign-off | no marker, open or short | fail, 1 marker (Corner Spacing on M2, one net) | 024 |
| Routing, sign-off, after the DRC ECO at 1149f3f | no marker, open or short | pass, 0 markers (setup +1.1 ps at SS, hold +5.5 ps at FF) | 024b |
| DRC, LVS, grid, placement, equivalence, gate simulation, crossings, sign-off | pass | pass (DRC deck on 46 of 228 windows) | 024 |
| Power at the workload (TT) | reported | 39.12 mW at sign-off, 22.0 mW of it in the macros (design review R10: about 22 mW) | 024 |
| Placed cells | about 50,000 | 44,752 at placement, 50,737 after the ECO stage (ENTRIES = 30) | 024 |
| Outline | 189.648 x 118.530 um, 22,470 to 22,490 um2 | 189.648 x 118.530 um, 22,479 um2 | 024 |
| Utilization at floorplan | 46% | 45.91% | 024 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 024 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, the clock tree, routing, the ECO stage and finish | 024 |
| Load results per cycle | 2.0 | 2.000000 | bench workload, 024 |
| Drains per cycle | 1.0 | 1.000000 | bench workload, 024 |
| Coverage, lines and branches | 90% | 100% and 100% | 024 |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30 (96.7%), control mutants 100% | 024 |
| Static IR drop | 3% per rail | pass, 1.12% on the worse rail | 024 |
| CI time (`.ci/run`, clean checkout) | under 20 minutes | 8.8 minutes at a53f778, beside run 024's clock tree stage | 024 record |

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
sign-off group of run 024 but routing, and every group of run 024b
(SIGNOFF PASS at 1149f3f). Setup at SS closed after these
attempts: the leaf-driver clock tree with useful skew (runs 012 to 014,
-15.3 ps), ECO sizing after routing (run 016, -24.0 ps after its route),
hold mending by path at global route (run 017, -25.4 ps), the branch
balance with a second setup repair at global route (run 018, -5.1 ps), the
guarded ECO stage (run 019's routed database, -17.5 to -5.25 ps on
sign-off-like STA), and the ECO stage in rounds (run 021: +7.6 ps at
sign-off; run 024: +1.2 ps). Run 024 and run 023 before it, the same
commit on two machines, gave the same sign-off figures and marker, and run
025 repeated run 024 through detailed routing, so the flow repeats exactly
at its pinned thread counts on the machines of runs 023 to 025; a build of
f85855b on two other machines read another worst path (-1.9 ps at
`oldest_entry[1]`, +9.1 ps on run 025's routed database), and why the
flow does not repeat there was not found.

Open or unmet:

- setup at SS on the two other machines that built f85855b: -1.9 ps at
  `u_load_queue.oldest_entry[1]`. The ECO stage's capture skew (849fc2b)
  chose that register in run 025b, where it had not missed; whether it
  closes the miss there was not measured, and the register is chosen only
  if its outputs keep 50 ps of setup slack and its D and SI pins 30 ps of
  hold slack there. Sign-off setup on this machine stays +1.2 ps (run
  025b), held by clock-gate enables of the load queue and by port
  registers, which the capture skew leaves;

- a `make signoff` of the committed tree from an empty build folder that
  ends SIGNOFF PASS: run 024 (commit 5ee2adf) failed on one sign-off
  routing marker, Corner Spacing on M2 of `net18458` at (121.383, 52.857)
  um, which the detailed router did not report. The ECO
  `flow/drc_eco.tcl` at 1149f3f cleared it by hand on a copy of that
  build (run 024b, SIGNOFF PASS); a first try at a53f778, which rerouted
  the net without keeping the layer clear, gave the same marker. The flow
  does not yet avoid the marker, and the step is not part of it;
- the load queue's position, in the middle band rather than against the
  south edge, on the pending list of the project's floorplan check (runs
  005 and 018; run 024 reads its registers at 0.38, 0.48 of the core);
- the `clk` skew over the balanced sinks at SS, 51.7 ps after finish
  against the specification's aim of 50 ps (section 6.4); routing the clock
  is not in the balance's view. It is not a sign-off limit, and it is not
  on the pending list;
- the ECO stage stopped at +1.2 ps on its own extraction, short of its
  5 ps score, because round 3 did not better round 2; sign-off read the
  same +1.2 ps, so the block closes setup with 1.2 ps to spare.

The ECO stage (`make eco`) is the default of `make finish`, `make signoff`
and `make views` (`ECO=1`). It extracts the routed database in an OpenROAD
process of its own, then runs in rounds (`scripts/eco_rounds.sh`, at most
5), each in a process of its own on the best routed database so far and
its parasitics: clock-pin slew and scan-enable nets, slew at 5% margins,
capture skew (`flow/eco_skew.tcl`: a register under the 10 ps setup margin
whose outputs and data inputs have slack to spare, and that no port path
reaches, takes its clock from a BUFx4 of its own; the specification's
clocking section gives the bounds), setup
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
report runs after it. In run 024 the stage took 58 minutes for its
extraction and three rounds, most of it in the detailed routes, whose first
pass works over the whole die even for a few changed nets.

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

## Earlier sign-offs

Run 021 built commit d1bb180 from a clean checkout with an empty `build/`
by `scripts/release_run.sh`, every stage included, in 6 h 31 min on 8
threads (14 for detailed routing and the ECO stage), with CI runs sharing
the cores during placement and the clock tree stage; its record is
`runs/021-eco-rounds.rst`. Its sign-off at d1bb180 read SIGNOFF FAIL on the
pending row for setup slack alone, under which nothing failed; at commit
0f7e504, without that row, the same database read SIGNOFF PASS. Runs 018
and 019 are recorded in `runs/018-clock-balance.rst` and
`runs/019-eco-parasitics.rst`. Run 022 built e4e693d from empty and read
SIGNOFF FAIL on setup (-7.6 ps) and one DRC marker
(`runs/022-release-from-empty.rst`); the later commits 4781a91, 77b8550
and 7c9e4b6 that followed from it are in the tree that run 024 built.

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
| `flow/drc_eco.tcl` | by hand, outside the stages and CI: reroutes the nets of sign-off's routing markers on the ECO stage's database (commands at the head of the script) |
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
