.. ============================================================================
.. 009-port-branches.rst : port-capture registers on branches of their own
.. ============================================================================

===========================================================
Run 009: port-capture registers on branches of their own
===========================================================

1 Run
=====

The clock tree and global route stages of run 008, on the same placement and
with 8 threads, with one step added before hold repair in the clock tree
stage. For each input port whose net, or a buffer net behind it, has under
40 ps of setup slack at SS, the flip-flops that take it directly on their
D pin and have setup to spare are moved onto a new ``BUFx2`` placed at their
centre (``split_port_captures`` in ``flow/hold_guard.tcl``). Hold repair may
then delay that branch once for all of them.

2 Result
========

The step moved 612 registers onto 83 branches. The stage summaries are
compared with run 008 below.

================================== ============ ============
Figure                             Run 008      Run 009
================================== ============ ============
Setup WNS, SS, clock tree          -37.8 ps     -37.8 ps
Hold WNS, FF, clock tree           -53.7 ps     -18.7 ps
Hold TNS, FF, clock tree           -5.07 ns     -0.20 ns
Hold WNS, SS, clock tree           -73.6 ps     -15.0 ps
Hold buffers after the tree        4,598        4,660
Placed cells after the tree        50,063       50,198
Setup WNS, SS, global route        -72.5 ps     -75.1 ps
Setup TNS, SS, global route        -19.9 ns     -21.1 ns
Hold WNS, FF, global route         -58.6 ps     -23.4 ps
Hold TNS, FF, global route         -5.55 ns     -0.10 ns
Placed cells after global route    --           50,848
================================== ============ ============

Global routing left no overflow, and setup at global route is within the
stage's limit of -100 ps, so detailed routing was started on this database.
The worst setup path at global route is the commit-to-allocation path of run
008::

    22.9    0.8  367.0 ^ commit_age[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 ...
    18.1    0.1 1561.1 ^ u_load_queue.entry_mask[233]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    22.5    3.8 1549.6 ^ u_load_queue.entry_mask[233]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 -75.1   slack (VIOLATED)

3 Diagnosis
===========

The branches removed almost all of the hold misses at no cost in setup. The
hold miss left at global route (``st_addr[4]`` into a store address register)
is on a port whose net fell under the guard only with global-route
parasitics, after the branches had been made, so the ECO stage makes the
branches again on the routed database. Setup moves by about 37 ps from the
clock tree to global route, and the paths that miss are the allocation paths
of the load queue, with 68 ps of clock skew against them.
