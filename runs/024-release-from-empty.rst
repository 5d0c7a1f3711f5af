.. ============================================================================
.. 024-release-from-empty.rst : release run of commit 5ee2adf
.. ============================================================================

=====================================================
Run 024: release run of commit 5ee2adf, from empty
=====================================================

Purpose: a ``make signoff`` from an empty build folder of the tree in which
the flow configuration sets ``ENTRIES`` = 30 in one place and the Makefile
reads it from there. That change touches an input of every stage, so every
stage ran again.

``scripts/release_run.sh 5ee2adf`` built the commit from a clean checkout
with an empty build folder, on 8 threads (14 for detailed routing and the
ECO stage), with every stage of the script. During the clock tree stage a
CI run (``.ci/run`` of a53f778, niced) ran beside it for 9 minutes.

Outcome: SIGNOFF FAIL, on one item alone: a corner-spacing marker on M2 of
net ``net18458`` in the routing group. Setup (+1.2 ps at SS), hold (+5.7 ps
at FF) and every other group passed. Section 4 (run 024b) gives the
scripted ECO that reroutes that net on the ECO stage's database: with the
marker's layer kept clear around its point during the reroute, at commit
1149f3f, the same build read SIGNOFF PASS.

Run 023 built the same commit the same way earlier the same day on another
machine, which was replaced before its build folder or records were saved;
only its console output was read. Its sign-off figures (setup +1.154 ps,
hold +5.69 ps, wire 469,860 um, power 39.124 mW) and its one marker, at the
same net and point, equal run 024's, so the flow repeated exactly from one
machine to the next at these thread counts. Nothing of run 023 is kept.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           15:12:43         4         0
synth          15:12:47         42        0
floorplan      15:13:29         40        0
place          15:14:09         269       0
cts            15:18:38         1,223     0
grt            15:39:01         2,044     0
route          16:13:05         1,305     0
eco            16:34:50         3,506     0
finish         17:33:16         333       0
views          17:38:49         160       0
signoff        17:41:29         761       2
views-compare  17:54:10         2         0
power-split    17:54:12         73        0
============== ================ ========= =======

The run took 2 h 43 min.

1 Placement to routing
======================

=================================== ==============================
Figure (run 024)                    Value
=================================== ==============================
Synthesized cells                   47,054 (7,708 registers)
Placed cells, utilization           44,752, 47.39%
Setup at SS after placement         -17.0 ps (TNS -0.25 ns)
Setup at SS after the clock tree    -20.9 ps (TNS -0.13 ns)
Hold at FF after the clock tree     -19.2 ps, before the hold repair
                                    of global route
Setup at SS after global route      -10.2 ps (TNS -0.054 ns)
Hold at FF / SS after global route  +14.1 / +16.7 ps
Global route overflow               none
Detailed route                      0 violations, 21.75 minutes
=================================== ==============================

2 The ECO stage
===============

``reports/eco_rounds.txt``, ps, on each round's own extraction:

====== ================ ================ ========== ========== ==========
Round  From             To               Setup SS   Hold FF    Hold SS
====== ================ ================ ========== ========== ==========
0      --               ``5_route``      -6.2       +2.6       +6.0
1      ``5_route``      ``5_3_eco_r1``   -2.3       +5.3       +8.5
2      ``5_3_eco_r1``   ``5_3_eco_r2``   +1.2       +5.4       +8.7
3      ``5_3_eco_r2``   ``5_3_eco_r3``   +1.2       +5.2       +8.7
====== ================ ================ ========== ========== ==========

Round 1 changed 99 nets and rerouted 225, round 2 changed 21 and rerouted
201, round 3 changed 2; each detailed route ended with no violation. Round
3 did not better round 2, so the rounds ended there with round 2's
database, short of the 5 ps score at which they stop. The finish stage's
own view read +0.5 ps of setup at SS and +7.5 ps of hold at FF.

3 Sign-off of the release
=========================

The sign-off of 5ee2adf, recorded by the release script::

    FAIL  routing      5 of 6 items passed, 645 s
            fail rules/Corner_Spacing/M2: 1 in .../build/signoff/mdu/routing/violations.txt: net18458 at 121.383 52.857 um
    SIGNOFF FAIL mdu (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==============================
Sign-off figure (5ee2adf, run 024)  Value
=================================== ==============================
Setup at SS / TT / FF, ps           +1.2 / +165.5 / +247.2
Worst setup path (SS)               ``commit_age[0]`` register to
                                    the enable of
                                    ``u_load_queue.g_entry[29]``'s
                                    clock gate
Hold at SS / TT / FF, ps            +8.8 / +9.8 / +5.7
Clock-pin slew, worst, ps           45.9 (limit 60)
Port-register skew, ps              52.9 at SS (limit 62.5)
Slew and capacitance                no pin over, at every corner
Power at the workload (TT), mW      39.12; macros 22.0
IR drop, worse rail                 1.12% (VDD)
Placed cells, cell area             50,737, 7,890.6 um2
Wire length, vias                   469,860 um, 658,374
DRC (deck, 46 of 228 windows)       0
Coverage, lines and branches        100%, 100%
Mutants caught                      29 of 30, control 20 of 20
=================================== ==============================

The project's checks after the sign-off command all passed: the floorplan
check (with the load queue's position open on its pending list), the scan
shift simulation (7,708 flops in 8 chains), the reset X-check, and the SLVT
report after synthesis, the clock tree, routing, the ECO stage and finish
(0 each). The detailed router reported no violation in the route stage or
in any ECO round: the marker is the sign-off routing check's, on a net that
the ECO rounds did not route again.

Clock report after finish (``reports/final_clock.txt``): ``clk`` skew over
the balanced sinks 51.7 ps at SS, mean insertion 268.2 ps at SS and 163.2
ps at FF. The views' comparison found no port over its budget, 672 port
checks more than 5 ps apart from sign-off and 275 undecided. Power split
(``reports/power_split.txt``): 35.36 mW at TT, 18.25 mW in the macros,
0.39 mW in the hold, port and scan buffers. The split's group of
combinational cells (136,929) and its design total (146,102) count every
instance of the final database, the physical-only tap and fill cells
included, which draw no power; the sign-off's placed cell count is 50,737.

4 DRC ECO on run 024's database
===============================

Run 024b is a copy of run 024's build folder with a clean checkout of the
commit named below, in which ``make`` rebuilt nothing up to the ECO stage
(its inputs' content was unchanged). There ``flow/drc_eco.tcl`` took the
sign-off routing marker list, destroyed the wires of ``net18458`` (a
scan-enable net: 58 scan-enable pins of flip-flops and clock gates of the
store data buffer and the load queue, and two buffers) on
the ECO stage's database and routed it again, and
``make signoff FINISH_FROM=5_4_drc_eco SIGNOFF_FLAGS=--record`` ran finish,
the views, sign-off and the project's checks again on the result. Both
steps ran on 8 threads; nothing else ran beside them.

============ ========= ================= ============= ========== ==================
Try          Commit    Reroute (s)       Router        Sign-off   Marker
============ ========= ================= ============= ========== ==================
1            a53f778   1,011             0 violations  FAIL       the same, at the
                                                                  same point
2            1149f3f   1,112             0 violations  PASS       none
============ ========= ================= ============= ========== ==================

Try 1 rerouted the net from its guides alone. Its database was
byte-identical to that of an earlier reroute of the same net on another
copy of the database, so the step repeats. The net came back with nearly
the same shapes (2.8 um more wire, 11 more vias in the whole design) and
sign-off found the same corner-spacing marker at (121.383, 52.857) um. In
the net's routed DEF, the marker lies at the upper right corner of the M2
enclosure of the net's VIA23 at (121.365, 52.839) um, where an M2 stub
from the west ends and an M3 jog rises to a second VIA23 at (121.365,
52.965) um; the second shape of the pair was not identified.

Try 2, at commit 1149f3f, keeps M2 clear within 0.03 um of the marker's
point while the net is routed again, by an obstruction that is removed
before the database is written. The router again ended with no violation,
and the sign-off::

    SIGNOFF PASS mdu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==============================
Sign-off figure (1149f3f, run 024b) Value
=================================== ==============================
Setup at SS / TT / FF, ps           +1.1 / +165.7 / +247.0
Worst setup path (SS)               as in run 024
Hold at SS / TT / FF, ps            +8.7 / +10.0 / +5.5
Clock-pin slew, worst, ps           45.9 (limit 60)
Port-register skew, ps              52.9 at SS (limit 62.5)
Power at the workload (TT), mW      39.12; macros 22.0
IR drop, worse rail                 1.12% (VDD)
Placed cells, cell area             50,737, 7,890.6 um2
Wire length, vias                   469,862 um, 658,384
Routing                             0 markers, opens or shorts
DRC (deck, 46 of 228 windows)       0
=================================== ==============================

``make signoff`` ended with status 0: the floorplan check (the load
queue's position still open on its pending list), the scan shift
simulation, the reset X-check and the SLVT reports (0 at every stage)
passed. The finish stage's own view read +0.6 ps of setup at SS and +7.5
ps of hold at FF; the clock report after finish, ``clk`` skew over the
balanced sinks 51.6 ps at SS and 33.5 ps at FF, mean insertion 268.4 and
163.4 ps. The views' comparison found no port over its budget, 672 port
checks more than 5 ps apart from sign-off and 275 undecided. The
figures that ``--record`` wrote are ``runs/signoff.csv``.

``signoff run signoff/mdu.toml --release`` in the same checkout, with its
own output folder and the figures just recorded in ``runs/signoff.csv``,
took 562 s and read::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mdu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make signoff FINISH_FROM=5_4_drc_eco`` of commit 1901336, which adds
this record, the README and ``runs/signoff.csv``, on the same build folder
rebuilt nothing, took 571 s and read ``SIGNOFF PASS mdu: 28 passed``, the
record comparison among them, with the project's own checks passing.

The reroute is a step by hand on the routed database, outside the flow's
stages and CI: ``make signoff`` of this tree from an empty build folder
still ends on run 024's marker, and run 024b is not a build from empty.

5 Not run or not checked
========================

- The deck's DRC ran on 46 of the die's 228 windows (sign-off's sampling);
  31,905 markers of 16 rules that stock blocks break too were not judged.
- The release was not signed off with ``signoff run --release``.
- Which second shape the corner-spacing marker of section 3 sits against
  was not found, nor why the router's own DRC in the route and ECO stages
  and in try 1 of section 4 did not report it.

The layout picture of run 024b's final database, the one signed off
(``make finish``'s ``reports/final.png``, drawn by
``flow/layout_image.py``), is ``024-layout.png``.
