.. ============================================================================
.. 005-placement-entries30.rst : placement with ENTRIES = 30 and port-path fixes
.. ============================================================================

====================================================
Run 005: ENTRIES = 30 and the port-side path fixes
====================================================

1 Run
=====

``make place`` on the RTL of commit ``728949e`` with
``ENTRIES`` = 30, 8 threads. Two changes meet in this run: the port-side
paths of run 003 were taken out of cycle 1, and the entry count came down from
32 to 30.

2 Why 30 entries
================

A trial clock tree on the placement of run 003 (ENTRIES = 32) took the design
from 45,220 to 54,095 placed cells, with 290 clock buffers, 2,310 hold buffers
and the setup repair of a design that still missed by 150 ps. Each entry costs
about 1,150 synthesized cells, so 30 entries are expected to come to about
50,000 placed cells after the clock tree and repair, and 29 or 31 would come
further from it.

3 Result
========

The placement stage reported the figures below.

======================= ============ ============
Figure                  Run 004      Run 005
======================= ============ ============
ENTRIES                 32           30
Setup WNS, SS           -41.3 ps     -2.5 ps
Setup TNS, SS           -0.41 ns     -2.5 ps
Hold WNS, SS            -5.8 ps      -6.8 ps
Placed cells            45,418       43,583
Cell area               7,414.0 um2  7,053.4 um2
Utilization, placed     47.54%       47.18%
Die                     192.240 x    189.648 x
                        120.150 um   118.530 um
======================= ============ ============

The repair log ends::

    final | 10 | 653 | 240 | 17 | 144 | +0.3% | -3.194 | -32630.4 | -7.6 | 141 | u_load_queue.entry_valid\[4\]$_SDFF_PN0_/D

4 Diagnosis
===========

The store resolve now reaches the predictor through a register at the south
edge, the same-cycle store is applied as an override at the end of the merge,
and the load queue forms its squash kill vector from the registered squash, so
no failing path is left in cycle 1 of the load check or the predictor. The one
endpoint left is a load queue valid bit, 2.5 ps short.

5 Not checked
=============

Only setup at SS with placement parasitics was measured here. The clock tree
and routing follow in the next runs.
