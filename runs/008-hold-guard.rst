.. ============================================================================
.. 008-hold-guard.rst : hold repair kept off setup-critical nets
.. ============================================================================

=====================================================
Run 008: hold repair kept off setup-critical nets
=====================================================

1 Run
=====

``make cts`` and ``make grt`` on the placement of run 005, which ``make
place`` rebuilt exactly (43,583 cells, WNS -2.5 ps), 8 threads. The clock
tree stage differs from run 006 in three ways. Before hold repair, every net
whose setup slack at SS is under 40 ps is held ``dont_touch``
(``flow/hold_guard.tcl``) and released after it. Setup is repaired a second
time after hold repair. The hold margin is 10 ps instead of 15. Global route
now repairs on its own parasitics in ``flow/grt.tcl``, with the same guard,
and saves ``5_1_grt.odb``.

2 Result
========

The stage summaries (``reports/cts.txt`` and ``reports/route_grt.txt``) are
compared with run 006 below. Cell counts were taken from the databases.

================================== ============ ============
Figure                             Run 006      Run 008
================================== ============ ============
Setup WNS, SS, clock tree          -161.4 ps    -37.8 ps
Setup TNS, SS, clock tree          -8.48 ns     -2.77 ns
Hold WNS, FF, clock tree           +12.0 ps     -53.7 ps
Hold TNS, FF, clock tree           0            -5.07 ns
Hold WNS, SS, clock tree           --           -73.6 ps
Hold buffers                       6,693        4,598
Placed cells after the tree        52,128       50,063
Placed cells after global route    --           50,726
Setup WNS, SS, global route        -226.0 ps    -72.5 ps
Setup TNS, SS, global route        -38.4 ns     -19.9 ns
Hold WNS, FF, global route         +4.0 ps      -58.6 ps
================================== ============ ============

The guard held 6,213 nets during hold repair at the clock tree and 9,400 at
global route. The worst hold path that remained is an input port wired
straight to a gated store address register::

      0.0  170.7 v input external delay
      5.8  176.5 v st_addr[10] (in)
      0.0  176.5 v u_store_address_buffer.entry_addr[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    ...
     16.5  215.1 ^ u_store_address_buffer.entry_addr[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  223.1   clock uncertainty
      7.2  230.2   library hold time
                   -53.7   slack (VIOLATED)

3 Diagnosis
===========

Setup no longer collapses during hold repair. The port nets of ``st_addr``
also feed the store check's compare, so the guard holds them, and a register
that takes such a port with no gate between has no net left that hold repair
may touch. These registers need about 40 ps of hold delay at FF even at the
mean clock arrival, because the port's minimum delay is zero against the
mean arrival and the early and late derates of the clock paths add about 18
ps between the two.

The worst setup path after the tree is the one that run 007 found: the
registered commit age, compared against every load queue entry, counts the
committed entries as free, and the allocator's prefix OR and the 66-bit data
select follow. Its launch register is 63 ps later than its capture register
at SS. The tree balances gated and ungated registers on average (302.9 and
313.5 ps at SS), so the skew is that of this pair.

4 Next
======

Registers that take a port directly are moved onto a branch of their own
before hold repair, so that the branch can carry the delay (run 009).
