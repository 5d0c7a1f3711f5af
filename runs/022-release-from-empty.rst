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

Outcome so far: see the stage table; this record is written while the run
goes on.

============== ================ ========= =======
Stage          Start (UTC)      Seconds   Status
============== ================ ========= =======
tech           20:08:20         7         0
synth          20:08:27         89        0
floorplan      20:09:56         68        0
place          20:11:04         537       0
cts            20:20:01         2,489     0
grt            21:01:30         4,182     0
============== ================ ========= =======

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
