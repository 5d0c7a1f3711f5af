.. ============================================================================
.. 022-release-from-empty.rst : release run of commit e4e693d
.. ============================================================================

=====================================================
Run 022: release run of commit e4e693d, from empty
=====================================================

Purpose: a ``make signoff`` of a committed tree, from an empty build
folder, for the tree whose pending list no longer holds the setup row.
Commit e4e693d differs from d1bb180, run 021's commit, only in the pending
list, the README and the records; no input of a flow stage changed.

``scripts/release_run.sh e4e693d`` built the commit from a clean checkout
with an empty build folder, on 8 threads (14 for detailed routing and the
ECO stage), with every stage of the script. Nothing else ran on the
machine but a ``signoff run --release`` of run 021's database during the
clock tree stage (run 021's record, section 3).

Outcome: SIGNOFF FAIL, on setup slack (-7.6 ps at SS on 6 endpoints) and
on one DRC marker (rule V1.S.2). The run parted from run 021 in the clock
tree stage's hold guard (section 1); its ECO stage kept the routed database
after round 1 gained nothing, and the rounds ended before the wider size
guard that closed run 021 (section 2). Commit 4781a91 changes that rule,
and section 4 gives its rebuild of the ECO stage and everything after it.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           20:08:20         7         0
synth          20:08:27         89        0
floorplan      20:09:56         68        0
place          20:11:04         537       0
cts            20:20:01         2,489     0
grt            21:01:30         4,182     0
route          22:11:12         3,039     0
eco            23:01:51         2,230     0
finish         23:39:01         534       0
views          23:47:55         260       0
signoff        23:52:15         1,328     2
views-compare  00:14:23         5         0
power-split    00:14:28         167       0
============== ================ ========= =======

The run took 4 h 9 min. From 23:46 a second process shared the cores
(section 4), with this run's processes at the lowest priority.

1 Repeatability
===============

Synthesis, floorplan and placement gave byte-identical netlists and
databases to run 021's (``1_synth.v``, ``2_floorplan.odb``,
``3_place.odb``, ``3_place.def``, ``3_place.v`` by checksum), and every
report of the clock tree stage is identical to run 021's but one:
``cts_hold_guard.txt`` lists the same 149 nets with a scan branch each, in
another order, so the branch buffers carry other names. The cause is in
``flow/hold_guard.tcl``: ``set_hold_guard`` sorts the guarded nets with
``lsort -unique`` on the timer's object handles, whose text is a memory
address, so the order, and the order in which ``split_scan_loads`` inserts
the branches, changes from run to run. The clock tree stage's own figures
did not move, but the global route stage did:

=================================== ============== ==============
Global route figure                 Run 021        Run 022
=================================== ============== ==============
Setup at SS, ps (TNS, ps)           -2.6 (-6.4)    -1.9 (-4.9)
Hold at FF / SS, ps                 +14.5 / +15.7  +14.5 / +16.7
Port-capture branch buffers         100            99
Cells                               50,726         50,724
=================================== ============== ==============

The clock figures at global route (balanced skew 44.5 / 30.6 ps at SS /
FF, mean insertion 306.4 / 184.6 ps, worst clock pin at TT 49.4 ps, 580
clock buffers, 3,961 hold buffers from repair and 178 scan branches) are
those of run 021. So a run of the flow repeats exactly up to the clock
tree stage's hold guard, and not after it. The fix is to sort the
guarded nets by name; it changes the names, and so the later stages, and
was left out of this tree, whose sign-off this run is for.

2 Route and the ECO stage
=========================

Detailed routing ended with no violation in 51 minutes. The ECO stage
(``reports/eco_rounds.txt``, ps, on each round's own extraction):

====== ================ ================ ========== ========== ==========
Round  From             To               Setup SS   Hold FF    Hold SS
====== ================ ================ ========== ========== ==========
0      --               ``5_route``      -3.1       +3.0       +5.5
1      ``5_route``      ``5_3_eco_r1``   -3.4       +5.5       +5.9
====== ================ ================ ========== ========== ==========

Round 1 (40 um size guard, 18,616 cells held) found 47 endpoints short at
SS, resized 31 cells (21 up, 10 to LVT) and left the worst one,
``ld1_addr[38]`` to ``u_load_check1.search_match[13]``, at -3.1 ps on the
estimate, since the cells of that path sit on nets over the guard. After
its hold mend (hold at FF from +3.0 to +5.8 ps on the estimate) and the
route of 77 changed nets and 159 scan-enable nets, it read -3.4 ps, which
does not better the routed database, so the rounds ended and the routed
database was kept. In run 021 round 2, with the 80 um guard, had gained
13.5 ps on the same endpoint. The rule that ended the rounds is in
``scripts/eco_rounds.sh`` of e4e693d.

3 Finish and sign-off
=====================

The finish stage's own view read -15.2 ps of setup at SS and +3.0 ps of
hold at FF. The sign-off of e4e693d, recorded by the release script::

    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.007588 ns (at least 0), ld1_addr[38] to u_load_check1.search_match[13]$_DFF_P_/D; 6 of 16588 endpoints miss, by 0.01595 ns in all
    FAIL  drc          3 of 4 items passed
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (142.23, 24.47) in mdu; stock blocks have none
    SIGNOFF FAIL mdu (not signed off): 25 passed; failed: drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==============================
Sign-off figure (e4e693d, run 022)  Value
=================================== ==============================
Setup at SS / TT / FF, ps           -7.6 / +164.8 / +246.9
Hold at SS / TT / FF, ps            +1.1 / +9.5 / +2.9
Clock-pin slew, worst, ps           45.3 (limit 60)
Port-register skew, ps              52.9 (limit 62.5)
Power at the workload (TT), mW      39.13; macros 22.0
IR drop, worse rail                 1.12%
Placed cells, cell area             50,716, 7,888.4 um2
Wire length, vias                   469,591 um, 658,816
DRC                                 1 (V1.S.2)
=================================== ==============================

The routed database's own extraction read -3.1 ps on the worst endpoint,
sign-off -7.6 ps: 4.5 ps worse, where run 021's round 2 read +9.2 ps
against sign-off's +7.6 ps and its round 1 -4.3 against -4.0. The stage's
stopping score of zero therefore leaves no margin for that spread.

The DRC marker sits among three clock gates of the store address buffer
(``g_entry[3]``, ``[9]`` and ``[11]``, ``u_icg_leaf7``) at x = 142.2 um,
y = 24.5 um: two V1 vias of the routed database closer corner to corner
than the deck allows. The router reported no violation there; the rule is
the deck's, not the router's. Run 021's routed database had no such
marker, so it comes with the changed route. Which two nets own the vias
was not traced.

Clock figures after finish (``scripts/clock_report.tcl``): ``clk``
balanced skew 52.9 ps at SS and 34.2 ps at FF, mean insertion 268.1 and
163.1 ps. The views' comparison found no port over its budget, 674 port
checks more than 5 ps apart from sign-off and 271 undecided. Power split:
35.37 mW, macros 18.25 mW, 0.39 mW in the hold, port and scan buffers.

4 Commit 4781a91 on run 022's routed database
=============================================

Commit 4781a91 lets round 2 of the ECO stage run when round 1 does not
better the routed database, each round starting from the best database so
far. A clean checkout of it with a copy of run 022's build folder (the
final database, views and sign-off output left out) ran every stage of the
release script with ``make``; the stages up to routing rebuilt nothing but
their reports (their inputs' content was unchanged), and the ECO stage and
everything after it ran again, from 23:46 to 01:53, beside the end of run
022 for its first 30 minutes.

====== ================ ================ ========== ========== ==========
Round  From             To               Setup SS   Hold FF    Hold SS
====== ================ ================ ========== ========== ==========
0      --               ``5_route``      -3.1       +3.0       +5.5
1      ``5_route``      ``5_3_eco_r1``   -3.4       +5.5       +5.9
2      ``5_route``      ``5_3_eco_r2``   +6.9       +5.0       +5.8
====== ================ ================ ========== ========== ==========

Round 1 repeated run 022's to the figure. Round 2 (80 um guard, 4,909
cells held) resized 31 cells (21 up, 10 to LVT) and reached +7.3 ps on the
estimate; it met the stopping score of this commit (zero), and was kept.
The ECO stage took 89 minutes. The finish stage's own view read +6.9 ps
of setup at SS and -0.4 ps of hold at SS.

The sign-off::

    FAIL  drc          3 of 4 items passed
        fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (142.23, 24.47) in mdu; stock blocks have none
    SIGNOFF FAIL mdu (not signed off): 26 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==============================
Sign-off figure (4781a91)           Value
=================================== ==============================
Setup at SS / TT / FF, ps           +6.9 / +174.8 / +251.7
Worst setup path                    ``u_load_check0.search_match[28]`` to ``fwd0_data[49]``
Hold at SS / TT / FF, ps            +5.1 / +9.3 / +4.9
Clock-pin slew, worst, ps           44.8 (limit 60)
Port-register skew, ps              52.9 (limit 62.5)
Power at the workload (TT), mW      39.14
IR drop, worse rail                 1.12%
Placed cells, cell area             50,760, 7,893.2 um2
Wire length, vias                   470,018 um, 658,962
DRC                                 1 (V1.S.2), the marker of section 3
=================================== ==============================

Every group but DRC passed, slack, clocks and electrical among them. The
marker is that of run 022's routed database: neither ECO round routed the
nets it lies between. In the routed DEF the nearest V1 is the pin access
of ``clknet_leaf_216_clk`` at (142.245, 24.489) um, a clock net, which no
ECO round routes again; the second via of the pair was not found among the
signal nets' wires there, and was not traced further. The cure is a
scripted ECO step that takes sign-off's DRC markers, destroys the wires of
the nets they touch and routes them again; it was not written in this
session.

5 Changes after this run
========================

- Commit 77b8550: the ECO rounds stop at a score of 5 ps rather than zero
  (``ECO_TARGET_PS``), from section 3's 4.5 ps spread between the stage's
  extraction and sign-off.
- Commit 7c9e4b6: the hold guard orders its nets by name. Two clock tree
  stages of that tree on run 022's placement, side by side, gave identical
  reports, the hold guard's list included; their databases still differ in
  one cell's orientation (``_59244_``, FN against N in the DEF), a source
  of difference that was not found.

Neither change has had a run through routing.

The layout picture of section 4's final database (``make finish``'s
``reports/final.png``, drawn by ``flow/layout_image.py``) is
``022-layout.png``.
