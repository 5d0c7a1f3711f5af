.. ============================================================================
.. 021-eco-rounds.rst : release run of commit d1bb180, ECO stage in rounds
.. ============================================================================

====================================================================
Run 021: release run of commit d1bb180, with the ECO stage in rounds
====================================================================

Changes against run 019 (commit 8f8b9e6), all from run 019's record,
section 4, and run 020's record:

- clock tree: the balance passes keep run 018's 60 ps output-pin bound, and
  a sweep from the leaves up sizes each clock cell whose load pins are over
  70 ps at SS on the estimate (commit f413673, settings back in 886c2c8);
- global route without its last ``repair_design`` (commit f413673);
- the ECO stage as the default of ``make finish``, ``make signoff`` and
  ``make views``: sizing without pin swaps, nets with new pins estimated,
  cells on nets over the size guard held, slew repaired at 5% margins
  (commit d0eccd2); its parasitics read before the constraints, and the
  stage run in rounds by ``scripts/eco_rounds.sh``, each in its own
  process, with a guard of 40 um in the first round and 80 um after, the
  best of the routed database and the rounds kept (commit 3a86c70), at
  most 5 rounds (commit d1bb180).

``scripts/release_run.sh d1bb180`` built the commit from a clean checkout
with an empty build folder, on 8 threads (14 for detailed routing and the
ECO stage), with every stage of the script, the ECO stage among them.
Two CI runs of the same commit shared the cores during placement and the
clock tree stage, which made those stages two to three times slower than
in run 020; a stage's result does not depend on that at a fixed thread
count. Placement, at 44,752 cells, and the clock tree stage's figures are
those of run 020.

Outcome: the ECO stage closed setup in two rounds, and the database signed
off with SIGNOFF PASS at commit 0f7e504, which differs from d1bb180 only in
its pending list and records (section 3).

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           12:49:04         9         0
synth          12:49:13         128       0
floorplan      12:51:21         116       0
place          12:53:17         1,041     0
cts            13:10:38         3,314     0
grt            14:05:52         4,374     0
route          15:18:46         3,607     0
eco            16:18:53         7,955     0
finish         18:31:28         743       0
views          18:43:51         379       0
signoff        18:50:10         1,630     2
views-compare  19:17:20         4         0
power-split    19:17:24         174       0
============== ================ ========= =======

The run took 6 h 31 min. Its sign-off status 2 is the verdict of section
3: the commit's pending row for setup slack had nothing under it.

1 Clock tree and global route
=============================

=================================== ============== ==============
Figure                              Clock tree     Global route
=================================== ============== ==============
Setup at SS, ps (TNS, ns)           -20.9 (-0.13)  -2.6 (-0.006)
Hold at FF, ps                      -19.2          +14.5
``clk`` balanced skew SS / FF, ps   42.6 / 24.1    44.5 / 30.6
``clk`` mean insertion SS / FF, ps  293.1 / 175.2  306.4 / 184.6
``clk`` registers min / max SS, ps  245.8 / 335.7  255.0 / 347.5
Worst clock pin at TT, ps (own)     47.6           49.4
Sinks per clock gate output         6.9 mean, 16   6.9 mean, 16
Hold buffers (repair, port, scan)   1,783/56/158   3,961/100/178
Clock buffers on ``clk``            580            580
=================================== ============== ==============

The sweep took the worst clock pin at TT on the estimate from 55.1 ps
(run 019) and 54.4 ps (run 018) to 47.6 ps. Global route read -2.6 ps (TNS
-6.4 ps), against -7.8 ps in run 019 and -8.9 ps in run 018.

Detailed routing ended with no violation, after its 0th iteration had
17,297; the database had 51,512 nets.

2 The ECO stage
===============

``reports/eco_rounds.txt`` of the run (ps, on each round's own
extraction, with SS, FF and TT loaded together):

====== ================ ================ ========== ========== ==========
Round  From             To               Setup SS   Hold FF    Hold SS
====== ================ ================ ========== ========== ==========
0      --               ``5_route``      -7.1       +3.5       +7.7
1      ``5_route``      ``5_3_eco_r1``   -4.3       +5.3       +8.0
2      ``5_3_eco_r1``   ``5_3_eco_r2``   +9.2       +5.4       +8.1
====== ================ ================ ========== ========== ==========

Round 2 met setup and hold, the rounds ended, and round 2's database
became ``5_3_eco``.

Round 1 (size guard 40 um, 18,621 cells held): no clock net had a pin over
the stage's 50 ps at TT; three scan-enable nets were split onto 22
buffers; the setup repair resized 36 cells (28 up, 8 to LVT) and reached
-3.4 ps on the estimate, with no driver left without parasitics; the hold
mend put 18 buffers, 15 of them on SE pins, and legalization moved 59
cells, the farthest 2.86 um. 142 nets changed; 102 of them and 159 more
with SE pins were routed again. The router's first pass reported 4,618
violations over the whole die and took 16 minutes, and the route ended
with none after 36 minutes: the route of a few hundred nets costs as much
as a third of the full detailed route, and sets the stage's time, about
an hour a round.

Round 2 (guard 80 um, 4,913 cells held) resized 8 cells (4 up, 4 to LVT)
and reached +9.5 ps on the estimate; no clock net, scan-enable net or slew
needed work, the hold mend added nothing, and legalization moved 3 cells by
1.46 um at most. Its log reports 31 nets changed and none of them losing
its detailed route, so those nets had no wires left when the stage looked;
the likeliest cause, not checked, is that the resizer removes the wires of
a resized cell's nets. The router routed them with the 199 scan-enable
nets, to no violation after 48 minutes, and a count on ``5_3_eco_r1`` and
``5_3_eco_r2`` found wires on every net with two or more pins; sign-off's
LVS and routing checks passed on the result (section 3). Round 2 gained
13.5 ps on its own extraction with those 8 cells.

Round 1's database signed off in a copy
---------------------------------------

While round 2 ran, a copy of the run's build folder took round 1's
database as the ECO stage's result, by hand, and ran ``make signoff`` in a
clean checkout of d1bb180 beside it (finish, views, the sign-off command
and the project's own checks). This is a preview, not a release: the
choice of round was made by hand.

::

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.003967 ns (at least 0), ld1_addr[38] to
        u_load_check1.search_match[13]$_DFF_P_/D; 1 of 16588 endpoints miss

The verdict, after 37 minutes::

    SIGNOFF OPEN mdu (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every group but slack passed, DRC, LVS, clocks, electrical, IR drop, power
and gate simulation among them; hold passed at +4.8 ps at FF, +7.7 ps at TT
and +8.1 ps at SS. The stage's own
view (-4.3 ps) and sign-off (-4.0 ps) agree within 0.3 ps here; on run
019's routed database they differed by 5 ps (run 019's record, section 3).


3 Finish and sign-off
=====================

The finish stage's own view of ``6_final`` read -2.4 ps of setup at SS
and +8.5 ps of hold at FF; it had read -15.5 ps on round 1's database,
which sign-off put at -4.0 ps, so it is pessimistic here by about 10 ps.
The layout picture is ``021-layout.png``.

The run's own sign-off, at commit d1bb180::

    SIGNOFF FAIL mdu (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failed item was the pending row for setup slack: "nothing fails
under the pending row mdu:slack: remove the row". Commit 0f7e504 removed
it; it changes ``signoff/pending`` and the records only, no input of a
flow stage. A clean checkout of 0f7e504 with a copy of the run's build
folder (the sign-off output left out) ran ``make signoff
SIGNOFF_FLAGS=--record``; make rebuilt nothing and ran the sign-off
command and the project's own checks::

    SIGNOFF PASS mdu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with the floorplan check (no item failed, the load queue's position open
on its pending row), the scan shift simulation (7,708 flops in 8 chains),
the reset X-check and the SLVT report after synthesis, the clock tree,
routing, the ECO stage and finish (0 each) passing. ``runs/signoff.csv``
is that run's record. Commit aa2b4ed, which adds this record and that
``runs/signoff.csv``, then ran ``make signoff`` in the same checkout and
build folder, again rebuilding nothing::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record group comparing the figures to ``runs/signoff.csv`` and
the project's own checks passing as before. A ``make signoff`` of either
commit from an empty build folder was not run.

The release bars
----------------

``signoff run signoff/mdu.toml --release -j 6``, with its own ``--out``
folder, was run later in the same checkout of aa2b4ed and on the same
build folder, while run 022 built its clock tree beside it. It took 30
minutes::

    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and its report marks the run as a release run with no check left unrun.
The figures are those of the table below.

=================================== ==============================
Sign-off figure (0f7e504)           Value
=================================== ==============================
Setup at SS / TT / FF, ps           +7.6 / +168.8 / +245.2
Hold at SS / TT / FF, ps            +6.4 / +8.4 / +5.6
Worst setup path                    ``ld1_addr[38]`` to ``u_load_check1.search_match[13]``
Clock-pin slew, worst, ps           45.6 (limit 60)
Port-register skew, ps              53.0 (limit 62.5)
``clk`` insertion at SS, ps         268.2 mean
Power at the workload (TT), mW      39.13; macros 22.0, clock 4.49, registers 4.19, logic 8.44
IR drop, worse rail                 1.12% (7.8 mV)
Placed cells, cell area             50,758, 7,893.6 um2
Wire length, vias                   470,249 um, 660,096
DRC, router violations              0, 0
=================================== ==============================

Clock figures after finish (``scripts/clock_report.tcl``):

=================================== ==============================
Figure                              Finish
=================================== ==============================
``clk`` balanced skew SS / FF, ps   53.4 / 34.4 (aim 50 / 35)
``clk`` mean insertion SS / FF, ps  268.2 / 163.2
``clk`` registers min / max SS, ps  215.2 / 310.9
Worst clock pin at TT, ps (own)     49.5, none over 60
Sinks per clock gate output         6.9 mean, 16 at most
Hold buffers (repair, port, scan)   3,961 / 100 / 178 (+18 ECO)
Clock buffers on ``clk``            580
=================================== ==============================

The balanced skew at SS grew from 42.6 ps after the tree and 44.5 ps at
global route to 53.4 ps on extracted wires, over the specification's aim
of 50 ps (section 6.4) by 3.4 ps; run 018 read 50.9 ps. Nothing was done
about it in this run.

Power split (``make power-split``, TT, the sign-off workload): 35.37 mW in
all, macros 18.25 mW, clock network 4.49 mW, registers 4.19 mW,
combinational logic 8.44 mW, of which the 4,239 hold, port and scan
buffers draw 0.39 mW. Sign-off puts the macros at 22.0 mW and the whole at
39.13 mW, as design review row R10 expects; the split reads the SRAMs'
power from the kit's Liberty views of them, and sign-off from macro
models that it writes itself (its power folder's ``macro0.lib`` and
``macro1.lib``), and the 3.76 mW between them is that difference in the macros
alone (the other groups agree to 0.01 mW).

The views' comparison (``make views-compare``) found no port over its
budget, and 676 port checks more than a few ps apart from sign-off, with
269 undecided, as in runs 017 and 018: the FF model's input hold slack is
about 35 ps above sign-off's.

CI time
=======

``.ci/run`` ran three times on clean checkouts of commit d1bb180, with an
empty ``HOME``, while the release run used the other cores; each ended with
10 checks passed and none failed:

================================================ ========= ========= =========
Beside the release run's                         Wall (s)  Function  Flow lane
================================================ ========= ========= =========
synthesis, floorplan and placement (8 threads)   1,563     354       1,298
clock tree stage (8 threads)                     1,314     329       1,060
global route (one thread), detailed route (14)   1,114     267       866
================================================ ========= ========= =========

The flow lane, synthesis to placement at 8 threads with the early sign-off,
the floorplan check, the scan shift simulation and the SLVT report, sets the
wall time; its placement is the stage that slows most beside another
run (run 020's placement took 350 s alone, run 021's 1,041 s beside the
first CI run). The last run, 18.6 minutes, is under the 20-minute aim; CI
was not timed on an idle machine.
