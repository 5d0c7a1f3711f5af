.. ============================================================================
.. 010-route-layers.rst : global-route capacity kept back by layer
.. ============================================================================

=====================================================
Run 010: global-route capacity kept back by layer
=====================================================

1 Run
=====

Detailed routing of run 009 was started on 8 threads and stopped by hand in
its second pass, because it was not converging at a useful speed. Its first
pass took 53 minutes and left 26,915 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1873      0    333      0    214      0     15
    Metal Spacing      167    675      0   1873      0    600      0    124
    Short                0   2518     93    543     26    442     23     43
    eolKeepOut           0   9762      0   1181      0   1012      0     66

The second pass had reached 70% with 16,139 violations after another 55
minutes. Global route had put 86% of the wire on M2 to M4 and 0.3% of the
demand on M7, with the platform's 0.25 of capacity kept back on every layer.

Run 010 is the global route stage of run 009 on the same clock tree
database, with 0.60, 0.45 and 0.30 kept back on M2, M3 and M4, and 0.15 on
M5 to M7, followed by detailed routing on 14 threads.

2 Result
========

The global-route demand by layer is compared below (``logs/grt.log``).

======== ================= =================
Layer    Run 009 demand    Run 010 demand
======== ================= =================
M2       218,959 (45.0%)   123,932 (51.8%)
M3       286,325 (43.6%)   227,338 (50.1%)
M4       180,248 (35.4%)   216,110 (47.7%)
M5       64,335 (12.6%)    127,128 (22.3%)
M6       44,477 (12.1%)    101,108 (24.2%)
M7       1,259 (0.3%)      6,601 (1.6%)
======== ================= =================

Neither route has overflow. The less resistive upper layers also shortened
the long paths, as the stage summaries show.

================================== ============ ============
Figure                             Run 009      Run 010
================================== ============ ============
Setup WNS, SS, before repair       -88.2 ps     -63.0 ps
Setup WNS, SS, global route        -75.1 ps     -57.9 ps
Setup TNS, SS, global route        -21.1 ns     -4.89 ns
Hold WNS, FF, global route         -23.4 ps     -17.7 ps
Hold TNS, FF, global route         -0.10 ns     -0.07 ns
================================== ============ ============

Detailed routing (``make route``, 14 threads) then ran to the end with no
violation left. Its passes are listed below (``logs/route.log``).

====== ============ ===============
Pass   Violations   Elapsed (min)
====== ============ ===============
0      18,045       27.9
1      3,164        about 40
2      2,342        39.4
3      47           22.0
4      5            19.5
5      5            about 2
6      0            5.2
====== ============ ===============

The route took 159 minutes in all, with a peak of 26.3 GB, and left 472.4 mm
of wire and 654,288 vias. The SLVT report on the routed database counts no
SLVT instance::

    route.tcl: 0 violations after detailed routing
    SLVT instances: 0, PASS

3 Diagnosis
===========

Keeping capacity back low in global routing moved long nets to M5 and M6,
which cut the first pass's violations by a third and shortened the long
paths. Two passes held most of the time on a few tiles, where a single
thread worked alone for over ten minutes. The ECO stage was not run on this
database, because the time went to detailed routing. The final
database is finished from the routed one as it stands (``make signoff ECO=0``).
