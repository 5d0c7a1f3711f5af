.. ============================================================================
.. 025-capture-skew.rst : runs 025 and 025b, the ECO stage's capture skew
.. ============================================================================

==========================================================
Runs 025 and 025b: f85855b from empty, and capture skew
==========================================================

Purpose: a ``make signoff`` of commit f85855b from a clean checkout on two
other machines read SIGNOFF FAIL on setup at SS alone: -1.9 ps (-0.001895
ns) at ``u_load_queue.oldest_entry[1]``, from
``u_load_queue.store_match[22]``, 1 of 16,588 endpoints; no routing marker
was reported from there. Their build folders and records are not in this
repository. Run 025 built the same commit from empty here, and run 025b
ran the ECO stage and the later stages again with the capture skew of
commit 849fc2b.

1 Run 025: f85855b from empty
=============================

``scripts/release_run.sh f85855b`` from an empty build folder, at the
Makefile's pinned thread counts. Every stage through detailed routing gave
run 024's figures (same commit inputs; run 024 built 5ee2adf, whose flow
inputs are those of f85855b):

=================================== ==============================
Figure (run 025)                    Value
=================================== ==============================
Setup at SS after placement         -17.0 ps (TNS -0.25 ns)
Setup at SS after the clock tree    -20.9 ps (TNS -0.13 ns)
Hold at FF after the clock tree     -19.2 ps
Setup at SS after global route      -10.2 ps (TNS -0.054 ns)
Hold at FF / SS after global route  +14.1 / +16.7 ps
Detailed route                      0 violations
=================================== ==============================

The run was stopped by hand at the start of its ECO stage, so that run
025b could use the machine. The stages took 1.6 to 1.8 times run 024's
wall time on this machine (clock tree 2,206 s, global route 3,603 s,
detailed route 2,652 s). A scratch STA of the placement and global-route
databases ran beside the clock tree and global route stages for about 20
minutes on 4 threads.

2 Run 025b: the ECO stage with capture skew
===========================================

A copy of run 025's build folder with a clean checkout of 849fc2b, in
which ``make`` found only the ECO stage's inputs changed and ran the ECO
stage, finish, the views, ``make signoff SIGNOFF_FLAGS=--record``, the
views' comparison and the power split. A CI run of 849fc2b (niced) ran
beside the first ECO round.

``reports/eco_rounds.txt``, ps, on each round's own extraction:

====== ================ ================ ========== ========== ==========
Round  From             To               Setup SS   Hold FF    Hold SS
====== ================ ================ ========== ========== ==========
0      --               ``5_route``      -6.2       +2.6       +6.0
1      ``5_route``      ``5_3_eco_r1``   -2.3       +5.3       +8.5
2      ``5_3_eco_r1``   ``5_3_eco_r2``   +1.2       +5.3       +8.6
3      ``5_3_eco_r2``   ``5_3_eco_r3``   +1.2       +5.3       +8.5
====== ================ ================ ========== ========== ==========

Round 2 was kept. The capture skew (``reports/eco_skew_r1.txt`` to
``_r3``) found 34, 6 and 5 endpoints under 10 ps and chose one register,
``u_load_queue.oldest_entry[1]``, in round 1 (setup +9.1 ps at its D pin,
747 ps on its outputs, 31.5 ps of hold). Every other register under the
margin was left because a port path reaches it (the ``fwd0_*`` and
``fwd1_*`` result registers, the load queue's ``entry_mask`` and
``entry_addr`` registers, ``u_load_check1.search_match[13]``), and the
rest were clock-gate enables, chiefly of ``u_load_queue.g_entry[29]``.
On round 1's database a scratch STA read the new BUFx4 at 31.5 ps at SS
and 17.7 ps at FF; the register's D pin went from +9.1 to +33.2 ps of
setup at SS, and its SI pin read +15.8 ps of hold at FF.

Sign-off of 849fc2b on run 025b::

    FAIL  routing      5 of 6 items passed, 699 s
            fail rules/Corner_Spacing/M2: 1 in .../build/signoff/mdu/routing/violations.txt: net18458 at 121.383 52.857 um
    SIGNOFF FAIL mdu (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================== ==============================
Sign-off figure (run 025b)          Value
=================================== ==============================
Setup at SS / TT / FF, ps           +1.2 (+1.157) / +165.9 / +247.4
Hold at SS / TT / FF, ps            +8.6 / +10.1 / +5.9
Power at the workload (TT), mW      39.13; macros 22.0
Wire length                         469,872 um
Routing                             1 marker, run 024's
=================================== ==============================

The slack group passed (36 of 36 items). The project's checks after the
sign-off command passed: floorplan check, scan shift simulation (7,708
flops in 8 chains), reset X-check, SLVT reports (0 at every stage). Clock
report after finish: ``clk`` skew over the balanced sinks 51.2 ps at SS
and 33.0 ps at FF, mean insertion 267.5 and 162.8 ps.

3 What the runs show
====================

- This machine repeats run 024 through detailed routing, and the ECO
  stage's rounds read as run 024's. The two other machines did not: their
  worst endpoint, ``oldest_entry[1]``, read +9.1 ps on run 025's routed
  database before the ECO stage. The flow repeats exactly on one machine at
  its pinned thread counts; it does not repeat from these machines to
  those two, and why was not found.
- The capture skew changes one register here and leaves sign-off setup
  where it was (+1.2 ps). Whether it clears the -1.9 ps miss of the other
  machines was not measured: their ECO stage would choose that register
  only if its outputs keep 50 ps of setup slack and its D and SI pins 30
  ps of hold slack there.
- The routing marker of run 024 is back, on the same net and point, since
  the ECO stage does not route that net differently. ``flow/drc_eco.tcl``
  cleared it by hand on run 024's build (run 024b); it was not run on run
  025b.

4 Not run or not checked
========================

- ``flow/drc_eco.tcl`` and a sign-off after it on run 025b.
- ``signoff run --release`` on run 025b.
- A build on a machine that gives the -1.9 ps miss.

The layout picture of run 025b's final database (``make finish``'s
``reports/final.png``) is ``025b-layout.png``.
