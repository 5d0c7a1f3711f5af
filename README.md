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

**The design is not signed off.** The layout has reached global routing with
no overflow, but setup at SS misses by 226 ps there (run 006), so detailed
routing, the GDS, the hand-off views and a full `signoff run` are open. The RTL
is not frozen yet, because run 006 calls for one more change to the store
check's age compare.

## Targets and results

Each figure names the run that made it. Runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS after placement | WNS no worse than -62 ps | -2.5 ps | 005 |
| Core clock, setup at SS after global route | 0 ps | -226.0 ps | 006 |
| Core clock, setup at SS after routing | 0 ps | not reached | |
| Hold at FF after global route | 0 ps | +4.0 ps | 006 |
| Routing overflow at global route | none | none (27.5% used) | 006 |
| Placed cells | about 50,000 | 43,583 before the clock tree, 52,128 after it (ENTRIES = 30) | 005, 006 |
| Outline | 1.6:1, wide side horizontal | 189.648 x 118.530 um, 1.6000 | 005 |
| Utilization at floorplan | 46% | 45.91% (46.30% with taps) | 005 |
| Keep-out, pin sides, macro orientation, scan chains | as planned | all met but the load queue's position | 005 |
| SRAM macros | 8 | 8 (2,849 um2) | 005 |
| SLVT instances | 0 in every netlist and the GDS | 0 after synthesis, placement and the clock tree | 006 |
| Load results per cycle | 2.0 | 2.000000 | bench workload |
| Drains per cycle | 1.0 | 1.000000 | bench workload |
| Static IR drop | 3% per rail (1.5% for the block) | not reached | |
| Coverage, lines and branches | 90% | 100% and 100% | sign-off function run |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off function run |

The function figures come from `signoff run signoff/mdu.toml --only
lock,design,bench,coverage,mutants` on the committed RTL and bench, which gave
SIGNOFF PARTIAL with every run check passing. The one surviving mutant
(`rtl/mdu_load_queue.sv:163`, allocation of the highest free entry with no
load at `ld1_`) changes no output by our reading, because the entry's clock is
gated off in that case, but the command's proof of it did not finish, so it
stands as a survivor.

## Status

Closed: the specification and its review table, the protocol model, the RTL at
full size, the testbench with its reference model, the constraints of both
modes, synthesis, floorplan, power grid, scan and placement. The clock tree
and global routing have run, but their timing is not met. Open, each with its
figure in `signoff/pending`:

- setup after the clock tree (run 006), whose causes are hold buffers on the
  `st_age` input trunk and a ripple age compare behind that port;
- 6,693 hold buffers and 1,183 clock buffers, which take the placed cell
  count to 52,128; a trial with larger clock-tree leaves halved the clock
  buffers (run 007) but is not in the flow yet;
- the load queue's position, in the middle band rather than against the south
  edge (run 005);
- detailed routing, GDS, the hand-off views (`make views`), power, static IR
  drop, DRC and LVS, and a full sign-off run;
- RTL freeze.

The project's own checks stand in where the command measures nothing: the
floorplan and scan check (`make check-floorplan`), the scan shift simulation
(`make scan-sim`), the four-state reset simulation (`make xcheck`) and the
SLVT report after each stage. Icarus cannot compile nine lines of the RTL
(a part-select after a variable index into a packed array), so the reset
simulation runs on the RTL as Yosys elaborates it, and says so.

## Use

The tools the project needs are the `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`. `make model` also needs the Debian package
`rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks through sign-off, the flow through placement, early sign-off, the floorplan check, the scan and reset simulations and the project's own checks; ends with `N passed, N failed`. It takes about an hour on 15 cores, over the 20 minutes aimed at, because synthesis and placement of the full design take about 35 |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow by stage, each with a checkpoint in `build/mdu/` |
| `make signoff` | the whole flow and `signoff run signoff/mdu.toml` |
| `make model` | the Murphi model of the pipeline (outside CI) |
| `make test` | the project's own checks on their bad inputs |
| `make views` | the hand-off views: LEF, SS and FF Liberty, SPEF, netlist, SDC and pin order file, from the final database |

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
