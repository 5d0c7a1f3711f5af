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
eco            16:18:53         running   --
============== ================ ========= =======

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

``reports/eco_rounds.txt`` of the run, so far (ps, on each round's own
extraction, with SS, FF and TT loaded together):

====== ============ ============== ========== ========== ==========
Round  From         To             Setup SS   Hold FF    Hold SS
====== ============ ============== ========== ========== ==========
0      --           ``5_route``    -7.1       +3.5       +7.7
1      ``5_route``  ``5_3_eco_r1`` -4.3       +5.3       +8.0
====== ============ ============== ========== ========== ==========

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
an hour a round. Round 2 (guard 80 um) reached +9.5 ps on the estimate
before its route.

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
